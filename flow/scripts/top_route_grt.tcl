# Top global route set-up

# Keep 15% of M2 for pin access and a tenth of M3 to M7 for the detailed
# router. The spine's buses pass the keep-out through two 28 um corridors, and
# with 15% or more kept on M3 to M7 the route ended one track over on a few
# horizontal gcell edges at the keep-out's corners and beside banks 6 and 7,
# where the router still had free tracks, while the die used 16% of its tracks.
# With a fifth of M2 kept, the buffers of timing repair left one track over at
# the keep-out's south-west corner.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER) 0.15
set_global_routing_layer_adjustment M3-$::env(MAX_ROUTING_LAYER) 0.10

# Repair in every mode
source [file join [file dirname [info script]] top_cts_modes.tcl]

# Pad hold only where it misses by more than the global routes' error. On
# these estimates the core's tree read 73 ps later at SS than on extracted
# wires and its registers' spread 39 ps against 20, so repair here added 1,100
# hold buffers (from 757 to 1,876) to paths that met hold once routed. The ECO
# on extracted wires repairs hold to the full margin.
set ::env(HOLD_SLACK_MARGIN) -30
