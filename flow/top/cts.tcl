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
join_verdict_region
detailed_placement
set cells_placed [llength [$block getInsts]]
set clock_net [[$block findBTerm clk_core] getNet]
set trunk_buffer BUFx16f_ASAP7_75t_SL
set ::tree_buffer BUFx12f_ASAP7_75t_SL
set tree_buffer $::tree_buffer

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
# east along the band to its middle, where the partitions' tree is rooted. Its buffers stand
# 120 um apart, and its nets take double width and spacing on M6 and M7. At 60 um the trunk's
# ten stages took 290 ps at SS (top clock tree 1).
set step [expr {120 * $dbu}]
set points {}
for {set y [expr {$pin_y + $step / 2}]} {$y < $band_y} {incr y $step} {
  lappend points [list $spine_x $y]
}
for {set x [expr {$spine_x + $step}]} {$x < $band_middle_x - $step / 4} {incr x $step} {
  lappend points [list $x $band_y]
}
lappend points [list $band_middle_x $band_y]

proc place_clock_buffer {master name x y input} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set net [odb::dbNet_create $block clknet_[string map {clkbuf_ {}} $name]]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  return $net
}

set sinks [$clock_net getITerms]
create_ndr -name clock_trunk -spacing {M6 0.16 M7 0.16} -width {M6 0.16 M7 0.16}
set input $clock_net
set index 0
set trunk_nets {}
set spine_nets {}
foreach point $points {
  set input [place_clock_buffer $trunk_buffer clkbuf_trunk_$index {*}$point $input]
  lappend trunk_nets $input
  if {[lindex $point 0] == $spine_x} {
    lappend spine_nets $input
  }
  incr index
}
set trunk_end $input
puts "trunk: $index buffers from the clock pin to the middle of the band"

# PARTITION TREE
# The eight partition clock pins lie in one row under the band, so a binary tree along the row
# balances them: two buffers at the quarter points, four between neighbouring pairs, and one above
# each pin, so that the last wire drops straight onto the pin. With the pair buffers driving the
# pins themselves, the global route brought two of the wires down beside the pin, over the
# partition, where no horizontal track is left (top clock tree 4).
set partition_pins {}
foreach iterm $sinks {
  if {[[[$iterm getInst] getMaster] getName] eq "egress_partition"} {
    lassign [lrange [$iterm getAvgXY] 1 2] x y
    lappend partition_pins [list $x $y $iterm]
  }
}
set partition_pins [lsort -integer -index 0 $partition_pins]
if {[llength $partition_pins] != 8} {
  error "[llength $partition_pins] partition clock pins found, 8 expected"
}
set tree_y [expr {[lindex $partition_pins 0 1] + 2 * $dbu}]
# The buffer above each pin stands clear of the rows of crossbar port buffers along the band's
# south edge.
set pin_buffer_y [expr {[lindex $partition_pins 0 1] + 6 * $dbu}]
proc mean_x {pins} {
  set sum 0
  foreach pin $pins {
    incr sum [lindex $pin 0]
  }
  return [expr {$sum / [llength $pins]}]
}
set partition_nets {}
for {set half 0} {$half < 2} {incr half} {
  set half_pins [lrange $partition_pins [expr {4 * $half}] [expr {4 * $half + 3}]]
  set half_net [place_clock_buffer $trunk_buffer clkbuf_partition_$half [mean_x $half_pins] $tree_y $trunk_end]
  lappend partition_nets $half_net
  for {set pair 0} {$pair < 2} {incr pair} {
    set pair_pins [lrange $half_pins [expr {2 * $pair}] [expr {2 * $pair + 1}]]
    set pair_net [place_clock_buffer $trunk_buffer clkbuf_partition_${half}_$pair [mean_x $pair_pins] $tree_y $half_net]
    lappend partition_nets $pair_net
    foreach pin $pair_pins {
      lassign $pin pin_x pin_y iterm
      regexp {\[(\d+)\\?\]} [[$iterm getInst] getName] -> index
      set pin_net [place_clock_buffer $trunk_buffer clkbuf_partition_pin_$index $pin_x $pin_buffer_y $pair_net]
      lappend partition_nets $pin_net
      $iterm disconnect
      $iterm connect $pin_net
    }
  }
}
foreach net [concat $trunk_nets $partition_nets] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# BAND TREE
# The band's registers and clock gates hang on a net of their own, fed from the trunk's end through
# a delay chain that is sized below, once their latency is known.
set band_root [place_clock_buffer $tree_buffer clkbuf_band_root $band_middle_x $band_y $trunk_end]
foreach iterm $sinks {
  if {[$iterm getNet] eq $clock_net && [$iterm getInst] ne [$block findInst clkbuf_trunk_0]} {
    $iterm disconnect
    $iterm connect $band_root
  }
}

# VERDICT REGISTERS
# The verdict pins have a minimum input delay of 0 from the mean clock arrival, and their registers
# at the band's west end came out 30 to 60 ps after the mean on the band tree, so hold repair put
# about 870 delay cells into that corner and global routing overflowed there (top routing 1). They
# get a tree of their own, fed from the spine's trunk next to them and sized below to run ahead
# of the band's mean. The registers are those of the verdict region.
set verdict_registers {}
foreach inst [[$block findGroup verdict] getInsts] {
  if {[is_register $inst]} {
    lappend verdict_registers $inst
  }
}
set ::verdict_clock_pins {}
foreach inst $verdict_registers {
  lappend ::verdict_clock_pins [get_pins "[string map {[ \\[ ] \\]} [string map {\\ {}} [$inst getName]]]/CLK"]
}
set sum_x 0
foreach inst $verdict_registers {
  incr sum_x [lindex [$inst getLocation] 0]
}
set verdict_x [expr {$sum_x / [llength $verdict_registers]}]
set verdict_root [place_clock_buffer $tree_buffer clkbuf_verdict_root $verdict_x $band_y [lindex $spine_nets end]]
foreach inst $verdict_registers {
  set clock_pin [$inst findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $verdict_root
}
puts "verdict registers: [llength $verdict_registers] on their own tree"

# The tree builder takes the band's net, the nets behind the clock gates and the register port's
# clock. The names go as one plain string, because the tree builder splits it at spaces and a
# list's braces around escaped names would stay in them.
set tree_nets [list [$band_root getName] [$verdict_root getName] [[[$block findBTerm clk_reg] getNet] getName]]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set output [[$inst findITerm GCLK] getNet]
    if {$output ne "NULL"} {
      lappend tree_nets [$output getName]
    }
  }
}
set start [clock seconds]
clock_tree_synthesis \
  -clk_nets [join $tree_nets " "] \
  -root_buf $tree_buffer \
  -buf_list $tree_buffer \
  -sink_clustering_enable \
  -repair_clock_nets
puts "clock tree [expr {[clock seconds] - $start}] s"
set_level_parasitics
estimate_parasitics -placement
repair_clock_nets

# BAND DELAY
# A partition's registers sit between its view's minimum and maximum clock tree path behind its
# clock pin. The band's registers are delayed to the middle of that range behind the partitions'
# mean pin arrival, with buffers added one at a time at the band tree's root.
# The clocks are only propagated here. The SDC, whose ports refer to the register nearest the mean
# arrival, is read once the chains are sized.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc liberty_value {file type} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set pattern [format {timing_type : %s;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $type]
  if {![regexp $pattern $text -> value]} {
    error "no $type in $file"
  }
  return $value
}
set internal [dict create]
foreach corner {slow fast} view [list $::env(TOP_PARTITION_LIB_SLOW) $::env(TOP_PARTITION_LIB_FAST)] {
  dict set internal $corner [expr {([liberty_value $view min_clock_tree_path] + [liberty_value $view max_clock_tree_path]) / 2}]
}
# Both sides are measured as the port budgets count them, at each corner: the band by the mean
# clock arrival over its registers, and a partition pin by the midpoint of its early and late
# arrival, as the SDC's reference pin is.
report_worst_slack -max -digits 1
set partition_clock_pins [get_pins g_partition*/clk_core]
set pin_mean [dict create]
foreach pin $partition_clock_pins {
  dict for {corner time} [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk_core] {
    if {![dict exists $pin_mean $corner]} {
      dict set pin_mean $corner 0.0
    }
    dict set pin_mean $corner [expr {[dict get $pin_mean $corner] + $time * 1e12 / [llength $partition_clock_pins]}]
  }
}
set target [dict map {corner mean} $pin_mean {expr {$mean + [dict get $internal $corner]}}]
proc pin_arrival {pin} {
  return [expr {[get_property $pin arrival_max_rise] / 1.05}]
}

# A chain grows one buffer at a time ahead of a tree's root buffer, at the given place. The
# measure gives the margin to the goal at each corner, in ps. With "any" the chain stops once one
# corner is within half a buffer's delay of its goal, with "every" once each corner is.
proc grow_chain {root_buffer prefix x y measure until} {
  set pick [expr {$until eq "any" ? "min" : "max"}]
  set feed [[$root_buffer findITerm A] getNet]
  set margin [tcl::mathfunc::$pick {*}[{*}$measure]]
  set step 25.0
  set chain 0
  while {$margin > $step / 2} {
    set feed [place_clock_buffer $::tree_buffer ${prefix}_$chain $x $y $feed]
    set input [$root_buffer findITerm A]
    $input disconnect
    $input connect $feed
    estimate_parasitics -placement
    set last $margin
    set margin [tcl::mathfunc::$pick {*}[{*}$measure]]
    set step [expr {max(5.0, $last - $margin)}]
    incr chain
    if {$chain > 30} {
      error "the chain $prefix passed 30 buffers"
    }
  }
  return $chain
}
proc root_buffer_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
}

# The band runs later than the partitions' registers by part of the 30 ps clock offset of the
# partition budgets, at both corners, so that the crossbar inputs, which pass the band on a port
# buffer alone, keep the partitions' hold without delay cells. The band's mean leaves out the
# verdict registers, whose own chain is sized after this one. At 20 and 30 ps hold repair still put
# a delay cell ahead of the partitions' valid, sop, eop and class inputs, whose hold arcs in the
# partition's view are 89 to 96 ps, and the cell then missed setup at SS by up to 83 ps (top clock
# trees 6 to 8). The 5% derates on the two levels' separate clock paths take about 35 ps.
set band_offset 45
proc band_margins {target offset} {
  lassign [::clock_arrival::measure clk_core] name pins means
  set margins {}
  dict for {corner goal} $target {
    set sum 0.0
    set count 0
    dict for {pin corners} $pins {
      if {$pin ni $::verdict_clock_pins} {
        set sum [expr {$sum + [dict get $corners $corner]}]
        incr count
      }
    }
    lappend margins [expr {$goal + $offset - $sum / $count * 1e12}]
  }
  return $margins
}
set band_chain [grow_chain [root_buffer_of $band_root] clkbuf_band_delay $band_middle_x $band_y \
  [list band_margins $target $band_offset] every]

# The verdict registers run ahead of the band's mean at both corners, so that their own inputs need
# no delay cells. Sized at SS alone, the chain left them behind the mean at FF and hold repair put
# 504 delay cells into the band's west end (top clock tree 3). A lead of 20 ps still left a delay
# cell on each verdict input at FF, from the derates on the verdict tree's separate branch (top
# clock tree 8).
set verdict_lead 45
proc verdict_margins {lead} {
  lassign [::clock_arrival::measure clk_core] name pins means
  set margins {}
  dict for {corner mean} $means {
    set sum 0.0
    foreach pin $::verdict_clock_pins {
      set sum [expr {$sum + [dict get $pins $pin $corner]}]
    }
    set verdict [expr {$sum / [llength $::verdict_clock_pins]}]
    lappend margins [expr {($mean - $lead * 1e-12 - $verdict) * 1e12}]
  }
  return $margins
}
proc verdict_arrival {} {
  set sum 0
  foreach pin $::verdict_clock_pins {
    set sum [expr {$sum + [pin_arrival $pin]}]
  }
  return [expr {$sum / [llength $::verdict_clock_pins]}]
}
set verdict_chain_y [expr {[[lindex [[$block findRegion verdict] getBoundaries] 0] yMin] - 4 * $dbu}]
set verdict_chain [grow_chain [root_buffer_of $verdict_root] clkbuf_verdict_delay $spine_x $verdict_chain_y \
  [list verdict_margins $verdict_lead] any]
puts [format "band delay: %d buffers, band registers %s ps behind the partitions' registers at SS and FF, partition pins at %s ps plus %s ps inside" \
  $band_chain [lmap margin [band_margins $target 0] {format %.1f [expr {-$margin}]}] \
  [lmap corner {slow fast} {format %.1f [dict get $pin_mean $corner]}] [lmap corner {slow fast} {format %.1f [dict get $internal $corner]}]]
puts [format "verdict delay: %d buffers, verdict registers at %.1f ps, %s ps ahead of the band's mean at SS and FF" \
  $verdict_chain [verdict_arrival] [lmap margin [verdict_margins 0] {format %.1f $margin}]]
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
report_checks -path_delay min -scenes fast -group_path_count 10 -format end -digits 1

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
join_verdict_region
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
