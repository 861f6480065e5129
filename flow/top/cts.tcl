source $::env(PROJECT_ROOT)/flow/top/session.tcl
read_db $::env(TOP_CTS_INPUT)

read_sdc $::func_sdc
set_level_parasitics
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
unset_dont_use {HB*xp67_ASAP7*}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SCAN WIRES
# The chains stitched after placement run long wires from partition 7 back to the west pins, and
# the case analysis of the scan enable hides them from repair_design until it is lifted.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en scan_mode}]
detailed_placement
set cells_placed [llength [$block getInsts]]
set clock_net [[$block findBTerm clk_core] getNet]
set trunk_buffer BUFx16f_ASAP7_75t_SL
set tree_buffer BUFx12f_ASAP7_75t_SL

# FLOORPLAN FIGURES
# The spine lies between the core's west edge and the first partition, and the band above the
# partitions' row.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "egress_partition"} {
    lappend partitions $inst
  }
}
set core [$block getCoreArea]
set first_x [lindex [lsort -integer [lmap inst $partitions {[$inst getBBox] xMin}]] 0]
set row_top [lindex [lsort -integer [lmap inst $partitions {[$inst getBBox] yMax}]] end]
set spine_x [expr {([$core xMin] + $first_x) / 2}]
set band_y [expr {($row_top + [$core yMax]) / 2}]
set band_middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set pin_y [$pin_box yMax]

# TRUNK
# The clock pin is at the south-west corner. The trunk runs north up the spine to the band and then
# east along the band to its middle, where the balanced tree is rooted. Its buffers stand 60 um
# apart, and its nets take double width and spacing on M6 and M7.
set step [expr {60 * $dbu}]
set points {}
for {set y [expr {$pin_y + $step / 2}]} {$y < $band_y} {incr y $step} {
  lappend points [list $spine_x $y]
}
for {set x $spine_x} {$x < $band_middle_x} {incr x $step} {
  lappend points [list $x $band_y]
}
lappend points [list $band_middle_x $band_y]

set sinks {}
foreach iterm [$clock_net getITerms] {
  lappend sinks $iterm
}
create_ndr -name clock_trunk -spacing {M6 0.16 M7 0.16} -width {M6 0.16 M7 0.16}
set input $clock_net
set index 0
set trunk_nets {}
foreach point $points {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_buffer] clkbuf_trunk_$index]
  $buffer setLocation {*}$point
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set input [odb::dbNet_create $block clknet_trunk_$index]
  $input setSigType CLOCK
  [$buffer findITerm Y] connect $input
  lappend trunk_nets $input
  incr index
}
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $input
}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "trunk: $index buffers from the clock pin to the middle of the band"

# TREE
# The tree below the trunk takes the partitions' clock pins, whose views give their internal
# latency, and the band's registers and clock gates. Nets behind the clock gates and the register
# port's clock get trees of their own.
set tree_nets [list [$input getName] [[[$block findBTerm clk_reg] getNet] getName]]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set output [[$inst findITerm GCLK] getNet]
    if {$output ne "NULL"} {
      lappend tree_nets [$output getName]
    }
  }
}
set start [clock seconds]
# The names go as one plain string, because the tree builder splits it at spaces and a list's braces
# around escaped names would stay in them.
clock_tree_synthesis \
  -clk_nets [join $tree_nets " "] \
  -root_buf $trunk_buffer \
  -buf_list $tree_buffer \
  -sink_clustering_enable \
  -repair_clock_nets
puts "clock tree [expr {[clock seconds] - $start}] s"
set_level_parasitics
estimate_parasitics -placement
repair_clock_nets
set cells_clock [llength [$block getInsts]]

# PROPAGATED CLOCKS
set ::clock_tree_built 1
read_sdc $::func_sdc
estimate_parasitics -placement
puts "after the tree"
foreach scene {slow fast} {
  report_checks -path_delay min_max -scenes $scene -format slack_only -digits 1
}
report_clock_skew -scenes slow -digits 1
report_clock_skew -scenes fast -digits 1

# TIMING REPAIR
set start [clock seconds]
repair_timing -setup -setup_margin 10
set cells_setup [llength [$block getInsts]]
repair_timing -hold -hold_margin 10 -max_buffer_percent 30

# Shift mode: the data pins were repaired against the functional setup above, so only the scan
# inputs and ports are repaired here.
read_sdc $::shift_sdc
set data_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == D"]
set_false_path -hold -to $data_pins
estimate_parasitics -placement
repair_timing -hold -hold_margin 10 -max_buffer_percent 30
unset_path_exceptions -hold -to $data_pins
read_sdc $::func_sdc
set cells_hold [llength [$block getInsts]]
puts "repair [expr {[clock seconds] - $start}] s"

# DETAILED PLACEMENT
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(TOP_CTS_OUTPUT)

# TIMING AFTER THE TREE
estimate_parasitics -placement
puts [format "cells: placed %d, clock tree %d, setup repair %d, hold repair %d" \
  $cells_placed [expr {$cells_clock - $cells_placed}] [expr {$cells_setup - $cells_clock}] [expr {$cells_hold - $cells_setup}]]
report_design_area
foreach scene {slow fast} {
  puts "corner $scene"
  report_checks -path_delay min_max -scenes $scene -format slack_only -digits 1
}
report_tns -max -digits 1
report_tns -min -digits 1
report_checks -path_delay max -scenes slow -group_path_count 10 -format end -digits 1
report_checks -path_delay min -scenes fast -group_path_count 10 -format end -digits 1
