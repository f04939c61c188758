# Top clock tree set-up

# Apply the router's own settings, which its make include gives. They are kept
# in the database for the stages after this one.
if {[info exists ::env(PNR_SETTINGS)]} {
  eval $::env(PNR_SETTINGS)
}

# Put a buffer at test_mode and scan_en, and keep it through later repair.
# Placement left test_mode unbuffered because each mode holds it by case
# analysis, and repair on global routes took out the buffer at scan_en. The
# loads move to a net of their own, and design repair buffers it further.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set core [$block getCoreArea]
foreach name {test_mode scan_en} {
  set bterm [$block findBTerm $name]
  set loads [$bterm getNet]
  $bterm disconnect

  # Keep the port's own name on the net at the port, so the netlist needs no
  # assign between the port and the buffer's input
  $loads rename ${name}_buffered
  set input [odb::dbNet_create $block $name]
  $bterm connect $input
  set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
  lassign [$bterm getFirstPinLocation] found x y
  $buffer setLocation [expr {max([$core xMin], min($x, [$core xMax] - [$buffer_master getWidth]))}] \
    [expr {min($y, [$core yMax] - [$buffer_master getHeight])}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $loads
  $buffer setDoNotTouch 1
}
global_connect
detailed_placement
