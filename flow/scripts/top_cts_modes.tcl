# Top timing modes

# Read every mode's constraints once the tree stands, so that the port budgets
# count from the tree's mean arrival. The first mode takes over the stage's own
# constraints and its two corners.
set ::clock_tree_built 1
foreach mode {func bist shift capture} {
  set ::MODE $mode
  read_sdc -mode $mode $::env(TOP_CONSTRAINTS)
}

# Add the slow and fast corner of each test mode
foreach mode {bist shift capture} {
  define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES)
  define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES)
}
set ::MODE func
set_mode func
puts "Top modes: [lmap scene [get_scenes] {get_name $scene}]"

# Take the margins of the stages after placement
set ::env(SETUP_SLACK_MARGIN) $::env(TOP_SETUP_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(TOP_HOLD_MARGIN)
