# Global-route guides on the horizontal layers, one line each: feedthrough (1) or not (0), layer, box in um.
read_db $::env(HOP_GRT_ODB)
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]

foreach net [$block getNets] {
  set name [$net getName]
  set feedthrough [expr {[string match verdict_in_* $name] || [string match verdict_out_* $name]}]
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    if {[$layer getDirection] ne "HORIZONTAL"} {
      continue
    }
    set box [$guide getBox]
    puts [format "GUIDE %d %s %.3f %.3f %.3f %.3f" $feedthrough [$layer getName] \
      {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($scale)}}]]
  }
}
puts "END"
