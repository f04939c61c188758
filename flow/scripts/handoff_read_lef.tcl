# Hand-off abstract read back in the router

fconfigure stdout -buffering line
set level $::env(READ_LEVEL)
proc result {text} {
  puts "readback result $text"
}
proc microns {value} {
  format %.3f [ord::dbu_to_microns $value]
}

# Read the technology and cells, then the abstract
foreach lef $::env(READ_LEFS) {
  read_lef $lef
}
puts "readback begin read"
read_lef $::env(READ_VIEW)
puts "readback end read"

# Report the macro, its pins and obstructions
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  result "macro=missing"
  exit
}
set width [microns [$master getWidth]]
set height [microns [$master getHeight]]
set obstructions [llength [$master getObstructions]]
result "macro=$level class=[$master getType] width=$width height=$height pins=[llength [$master getMTerms]] obstructions=$obstructions"
foreach term [$master getMTerms] {
  set shapes 0
  set layers {}
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      incr shapes
      set layer [$box getTechLayer]
      if {$layer ne "NULL"} {
        lappend layers [$layer getName]
      }
    }
  }
  puts "readback pin [$term getName] [$term getIoType] [$term getSigType] $shapes [join [lsort -unique $layers] ,]"
}

# Place the block as a macro in a probe floorplan with a 10 um margin
set probe [file join $::env(READ_WORK) handoff_probe.v]
set file [open $probe w]
puts $file "module handoff_probe ();\n  $level u_block ();\nendmodule"
close $file
read_verilog $probe
link_design handoff_probe
set die_width [expr {$width + 20}]
set die_height [expr {$height + 20}]
initialize_floorplan -site $::env(READ_SITE) -die_area "0 0 $die_width $die_height" \
  -core_area "5 5 [expr {$die_width - 5}] [expr {$die_height - 5}]"
source $::env(READ_TRACKS)
place_macro -macro_name u_block -location {10 10} -orientation R0
set block [ord::get_db_block]
set instance [$block findInst u_block]
set box [$instance getBBox]
set core [$block getCoreArea]
set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
                  && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
result "probe=[expr {$inside ? "placed" : "outside"}] at=[microns [$box xMin]],[microns [$box yMin]]\
  to=[microns [$box xMax]],[microns [$box yMax]] die=$die_width,$die_height status=[$instance getPlacementStatus]"
