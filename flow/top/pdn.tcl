read_db $::env(TOP_RESULTS)/1_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Rows are fed from the M7 straps through via stacks, and the M7 straps also run over the partitions
# to reach their M6 pins. M8 and M9 carry power only, as a wide mesh under the bumps.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 5.12 -offset 1.0
# M8 and M9 are at their widest (2 um) and 6 um apart. At 1.6 um and 8 um, VSS dropped 2.526% at
# partition 7's centre, where sign-off puts each partition's power, against the top's 2.4% share
# (closure run 1); the same layout with this mesh read 1.81% (closure run 1, grid trial).
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_connect -grid top -layers {M1 M2}
# The stack's V6 arrays stand 34 nm apart by default, where the deck wants 45 (V6.S, 49,331 markers
# in top routing 4), so its cuts are spread as over the partitions. Each stack is two cuts wide. As
# wide as the M7 strap, its M3 pad blocked 14 tracks across each rail, and 57 router markers stood
# beside such pads (top routing 6).
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078 -max_columns 2
add_pdn_connect -grid top -layers {M7 M8}
# Default V8 arrays stand too close for the deck, so the cuts are spread.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# Default V6 arrays stand 34 nm apart where the deck wants 45, so the cuts are spread.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells egress_partition -grid_over_boundary
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $::env(TOP_RESULTS)/2_pdn.odb

# FEED POINTS
# The chip feeds each rail at bump sites 40 um apart, VDD and VSS sites offset by half a pitch in
# both directions. Each site is a 16 um pad over the M9 straps, modelled by points on every strap of
# its net under the pad. The list is written for the [power] sources of the sign-off configuration.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set bump_pitch 40.0
set pad 16.0

set output [open $::env(TOP_RESULTS)/feed_points.toml w]
puts $output "\[power.sources\]"
foreach net {VDD VSS} first {20.0 40.0} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
  }
  set points {}
  for {set x $first} {$x + $pad / 2 <= $die_width} {set x [expr {$x + $bump_pitch}]} {
    for {set y $first} {$y + $pad / 2 <= $die_height} {set y [expr {$y + $bump_pitch}]} {
      foreach strap [lsort -real -unique $straps] {
        if {abs($strap - $x) > $pad / 2} {
          continue
        }
        foreach offset {-6.0 -3.0 0.0 3.0 6.0} {
          lappend points [format {["M9", %.3f, %.3f]} $strap [expr {$y + $offset}]]
        }
      }
    }
  }
  puts "$net: [llength $points] feed points"
  puts $output "$net = \["
  for {set index 0} {$index < [llength $points]} {incr index 4} {
    puts $output "  [join [lrange $points $index [expr {$index + 3}]] {, }],"
  }
  puts $output "\]"
}
close $output
