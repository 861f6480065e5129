# Global-route guides on the horizontal layers, one line each: the net's group, layer, box in um. The
# group is "feedthrough" for the verdict feedthrough nets, else the top-level module of the net's
# driver, or "partition" for a driver at the partition's own level.
read_db $::env(HOP_GRT_ODB)
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]

foreach net [$block getNets] {
  set name [$net getName]
  if {[string match verdict_in_* $name] || [string match verdict_out_* $name]} {
    set group feedthrough
  } else {
    set group partition
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getName]
        if {[regexp {^(u_[a-z_]+)/} $driver -> module]} {
          set group $module
        }
      }
    }
  }
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    if {[$layer getDirection] ne "HORIZONTAL"} {
      continue
    }
    set box [$guide getBox]
    puts [format "GUIDE %s %s %.3f %.3f %.3f %.3f" $group [$layer getName] \
      {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($scale)}}]]
  }
}
puts "END"
