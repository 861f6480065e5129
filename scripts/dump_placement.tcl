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

# CLOCK NETS
# With DUMP_CLOCK set, one line a clock net's sink: CLOCK, leaf or tree, driver x and y, sink x and y
# in um. A leaf line ends at a register's or a macro's clock pin, a tree line at a buffer, gate or port.
if {[info exists ::env(DUMP_CLOCK)]} {
  set out [open $::env(DUMP_TXT) a]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver {}
    set sinks {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal]} {
        set driver [list $x $y]
      } elseif {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
        lappend sinks [list leaf $x $y]
      } else {
        lappend sinks [list tree $x $y]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {[$bterm getIoType] eq "INPUT"} {
        set driver $point
      } else {
        lappend sinks [list tree {*}$point]
      }
    }
    if {$driver eq {}} {
      continue
    }
    foreach sink $sinks {
      set points [lmap value [concat $driver [lrange $sink 1 2]] {expr {$value / double($scale)}}]
      puts $out [format "CLOCK %s %.3f %.3f %.3f %.3f" [lindex $sink 0] {*}$points]
    }
  }
  close $out
}
