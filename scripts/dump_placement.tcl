# Writes one line a placed instance: name, master, class, x0, y0, x1, y1 in um.
read_db $::env(DUMP_ODB)
set block [ord::get_db_block]
set scale [$block getDefUnits]
set out [open $::env(DUMP_TXT) w]

set die [$block getDieArea]
puts $out "DIE [expr {[$die xMin] / double($scale)}] [expr {[$die yMin] / double($scale)}] [expr {[$die xMax] / double($scale)}] [expr {[$die yMax] / double($scale)}]"

foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set master [$inst getMaster]
  puts $out "[$inst getName] [$master getName] [$master getType] [expr {[$box xMin] / double($scale)}] [expr {[$box yMin] / double($scale)}] [expr {[$box xMax] / double($scale)}] [expr {[$box yMax] / double($scale)}]"
}
close $out
