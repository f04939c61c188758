# Plain instance names

# Rename every instance whose name holds a dot, bracket or dollar. The SPEF
# round trip escapes these characters, and the parasitics reader then matches
# none of the instance's pins, so the register nets would lose their wires.
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {[^A-Za-z0-9_]} $name]} {
    continue
  }
  set plain [regsub -all {[^A-Za-z0-9_]} $name _]
  while {[$block findInst $plain] ne "NULL"} {
    append plain _
  }
  $inst rename $plain
  incr renamed
}
puts "Names: $renamed instances renamed to plain identifiers"
