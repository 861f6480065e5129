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

# TRUNK
# The clock pin is at the south-west corner. The trunk runs east along the south strip, under the
# partitions' clock pins at the middle of their south edges, to the strip's middle, which lies below
# the channel between partitions 3 and 4. There it splits: a binary tree along the strip drives the
# eight partition pins, and a wire up the channel feeds the band's tree at the band's middle. Every
# partition pin then sees the same stages and the same wire, so the branches stay matched at every
# corner, and the levels share the trunk up to the split. The first tree, rooted at the band's
# middle with the partition pins on their north edges, gave a far sink more than 1,000 um of clock
# wire and 735.6 ps of insertion at SS through both levels (top routing 4). Trunk buffers stand at
# most 120 um apart, and the trunk nets take double width and spacing on M6 and M7.
set step [expr {120 * $dbu}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set strip_y [expr {[$core yMin] + 3 * $row_height}]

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

# Each run is cut into equal stages of at most one step.
proc stage_points {from to step} {
  set count [expr {int(ceil(double(abs($to - $from)) / $step))}]
  set points {}
  for {set index 1} {$index <= $count} {incr index} {
    lappend points [expr {$from + ($to - $from) * $index / $count}]
  }
  return $points
}

set sinks [$clock_net getITerms]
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
proc mean_x {pins} {
  set sum 0
  foreach pin $pins {
    incr sum [lindex $pin 0]
  }
  return [expr {$sum / [llength $pins]}]
}
set middle_x [mean_x $partition_pins]

# With the rule on M6 and M7 alone, the router took M4 at its default width and spacing for every
# trunk net in the strip, and the trunk's forward and return nets ran on neighbouring tracks in its
# west half. On sign-off's wires the west half of the partition tree then came 25 ps after the east half,
# where the tree stage matched them within 1 ps (closure run 1). M4 and M5 take three times the
# default spacing. Their first wide width (0.12 um) as well matched the halves within 7 ps, but its
# capacitance made the partition pins 15 to 35 ps later (closure run 2, trunk trials).
create_ndr -name clock_trunk -spacing {M4 0.072 M5 0.072 M6 0.16 M7 0.16} -width {M6 0.16 M7 0.16}
# The verdict registers' trunk along the band keeps the rule on M6 and M7 alone. With the spacing on
# M4 too, the band's west half could not route it: the global route went 50 rounds without clearing
# its overflow and then took the rule off that trunk (GRT-0273, closure run 2's second top layout).
create_ndr -name clock_band_trunk -spacing {M6 0.16 M7 0.16} -width {M6 0.16 M7 0.16}
set input [place_clock_buffer $trunk_buffer clkbuf_trunk_root $spine_x $strip_y $clock_net]
set trunk_nets [list $input]
set index 0
foreach x [stage_points $spine_x $middle_x $step] {
  set input [place_clock_buffer $trunk_buffer clkbuf_trunk_$index $x $strip_y $input]
  lappend trunk_nets $input
  incr index
}
set trunk_end $input
puts "trunk: $index buffers from the root to the strip's middle"

# PARTITION TREE
# Two buffers at the quarter points, four between neighbouring pairs, and one straight below each
# pin, all in the strip.
set partition_nets {}
for {set half 0} {$half < 2} {incr half} {
  set half_pins [lrange $partition_pins [expr {4 * $half}] [expr {4 * $half + 3}]]
  set half_net [place_clock_buffer $trunk_buffer clkbuf_trunk_partition_$half [mean_x $half_pins] $strip_y $trunk_end]
  lappend partition_nets $half_net
  for {set pair 0} {$pair < 2} {incr pair} {
    set pair_pins [lrange $half_pins [expr {2 * $pair}] [expr {2 * $pair + 1}]]
    set pair_net [place_clock_buffer $trunk_buffer clkbuf_trunk_partition_${half}_$pair [mean_x $pair_pins] $strip_y $half_net]
    lappend partition_nets $pair_net
    foreach pin $pair_pins {
      lassign $pin pin_x pin_y iterm
      regexp {\[(\d+)\\?\]} [[$iterm getInst] getName] -> partition
      set pin_net [place_clock_buffer $trunk_buffer clkbuf_partition_pin_$partition $pin_x $strip_y $pair_net]
      $iterm disconnect
      $iterm connect $pin_net
    }
  }
}

# BAND FEED
# The channel holds no rows, so the wire up it to the band's middle has no repeater. It is the
# trunk's double-width rule on M7, driven by a trunk buffer at the split.
set band_feed [place_clock_buffer $trunk_buffer clkbuf_trunk_band $middle_x $strip_y $trunk_end]
lappend trunk_nets $band_feed
foreach net [concat $trunk_nets $partition_nets] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# BAND TREE
# The band's registers hang on a net of their own, fed from the band's feed through a delay chain
# that is sized below, once their latency is known.
set band_root [place_clock_buffer $tree_buffer clkbuf_band_root $middle_x $band_y $band_feed]
foreach iterm $sinks {
  if {[$iterm getNet] eq $clock_net && [$iterm getInst] ne [$block findInst clkbuf_trunk_root]} {
    $iterm disconnect
    $iterm connect $band_root
  }
}

# CLOCK GATES
# The band's clock gates take their clock from the band's feed on a net of their own, ahead of the
# band's delay chain, because a gated register sees the gate's delay and a tree of its own on top
# of the band's. On the band's net, the tree builder clustered the gates in groups of up to 4 within
# 454 um and repair put long-wire buffers ahead of them: the registers behind the release sums' gate
# of column 6 came 164 ps after the band's other registers at FF, 35 scan inputs there missed hold
# by up to 36.7 ps, and they were the latest sinks through both levels (top routing 6).
set gate_root [place_clock_buffer $tree_buffer clkbuf_band_gates $middle_x $band_y $band_feed]
set gates 0
foreach iterm [$band_root getITerms] {
  if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    $iterm disconnect
    $iterm connect $gate_root
    incr gates
  }
}
puts "band clock gates on their own net: $gates"

# VERDICT REGISTERS
# The verdict pins have a minimum input delay of 0 from the mean clock arrival, and their registers
# at the band's west end came out 30 to 60 ps after the mean on the band tree, so hold repair put
# about 870 delay cells into that corner and global routing overflowed there (top routing 1). They
# get a tree of their own, fed by a trunk west along the band from the band's feed and sized below
# to run ahead of the band's mean. The registers are those of the verdict region.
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
set input $band_feed
set index 0
foreach x [lrange [stage_points $middle_x $verdict_x $step] 0 end-1] {
  set input [place_clock_buffer $trunk_buffer clkbuf_trunk_west_$index $x $band_y $input]
  assign_ndr -ndr clock_band_trunk -net [$input getName]
  incr index
}
set verdict_root [place_clock_buffer $tree_buffer clkbuf_verdict_root $verdict_x $band_y $input]
foreach inst $verdict_registers {
  set clock_pin [$inst findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $verdict_root
}
puts "verdict registers: [llength $verdict_registers] on their own tree"

# The tree builder takes the band's net, the nets behind the clock gates and the register port's
# clock. Its own clustering of the band's registers (30 sinks within 50 um) left 67.2 ps of
# clock-pin slew at TT on a leaf of the release sums against 60 ps (top routing 5), so leaves are
# smaller. The diameter is not held in the band, which is 15.66 um tall: at 20 sinks a leaf
# (clknet_leaf_42) spanned 137 um along it and left 68.8 ps at TT on 4 of its pins in sign-off
# (closure run 1). At 10 sinks the longest leaf of the same placement spans 100 um, with 292 leaf
# buffers on the band's net against 146 (this stage alone on closure run 1's scanned database).
# The names go as one plain string, because the tree builder splits it at spaces and a
# list's braces around escaped names would stay in them.
set tree_nets [list [$band_root getName] [$gate_root getName] [$verdict_root getName] [[[$block findBTerm clk_reg] getNet] getName]]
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
  -sink_clustering_size 10 \
  -sink_clustering_max_diameter 30 \
  -macro_clustering_size 2 \
  -macro_clustering_max_diameter 30 \
  -repair_clock_nets
puts "clock tree [expr {[clock seconds] - $start}] s"
set_level_parasitics
estimate_parasitics -placement
repair_clock_nets

# MATCHING
# The band's registers and the partitions' registers are brought to the same mean arrival at SS
# and FF, by a chain of buffers ahead of whichever branch is early. The clocks are only propagated
# here. The SDC, whose ports refer to the register nearest the mean arrival, is read once the
# chains are sized.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max -digits 1
set internal [dict create]
foreach corner {slow fast} view [list $::env(TOP_PARTITION_LIB_SLOW) $::env(TOP_PARTITION_LIB_FAST)] {
  dict set internal $corner [partition_latency $view]
}
proc partition_spread {} {
  set spread {}
  foreach corner {slow fast} {
    set times {}
    foreach pin [get_pins g_partition*/clk_core] {
      lappend times [expr {[dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk_core $corner] * 1e12}]
    }
    lappend spread [format %.1f [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
  }
  return $spread
}
# A register's clock pin is gated when a clock gate drives its branch of the tree, found by walking
# up through the tree's buffers.
proc behind_gate {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  for {set depth 0} {$depth < 50} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return 1
    }
    set net [[$driver findITerm A] getNet]
  }
  error "no clock gate or clock port within 50 stages above [get_full_name $pin]"
}
proc band_arrival {{group all}} {
  lassign [::clock_arrival::measure clk_core] name pins means
  if {![info exists ::band_groups]} {
    set ::band_groups [dict create]
    dict for {pin corners} $pins {
      set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
      if {$pin in $::verdict_clock_pins || [$master isBlock] || [string match ICG* [$master getName]]} {
        continue
      }
      dict set ::band_groups $pin [expr {[behind_gate $pin] ? "gated" : "ungated"}]
    }
  }
  set arrival [dict create]
  foreach corner {slow fast} {
    set sum 0.0
    set count 0
    dict for {pin corners} $pins {
      if {[dict exists $::band_groups $pin] && ($group eq "all" || [dict get $::band_groups $pin] eq $group)} {
        set sum [expr {$sum + [dict get $corners $corner]}]
        incr count
      }
    }
    dict set arrival $corner [expr {$sum / $count * 1e12}]
  }
  return $arrival
}
proc pin_arrival {pin} {
  return [expr {[get_property $pin arrival_max_rise] / 1.05}]
}

# A chain grows one buffer at a time ahead of a branch's first buffer, at the given place. The
# measure gives the margin to the goal at each corner, in ps. With "any" the chain stops once one
# corner is within half a buffer's delay of its goal, with "mean" once the corners' mean is.
proc pick_margin {margins until} {
  if {$until eq "any"} {
    return [tcl::mathfunc::min {*}$margins]
  }
  return [expr {[tcl::mathop::+ {*}$margins] / double([llength $margins])}]
}
proc grow_chain {root_buffers prefix x y measure until} {
  set feed [[[lindex $root_buffers 0] findITerm A] getNet]
  set margins [{*}$measure]
  set margin [pick_margin $margins $until]
  set step 25.0
  set chain 0
  while {$margin > $step / 2} {
    set feed [place_clock_buffer $::tree_buffer ${prefix}_$chain $x $y $feed]
    foreach root_buffer $root_buffers {
      set input [$root_buffer findITerm A]
      $input disconnect
      $input connect $feed
    }
    estimate_parasitics -placement
    set last $margin
    set margins [{*}$measure]
    set margin [pick_margin $margins $until]
    set step [expr {max(5.0, $last - $margin)}]
    incr chain
    if {$chain > 30} {
      error "the chain $prefix passed 30 buffers"
    }
  }
  return $chain
}
proc goal_margins {goal arrival_command} {
  set arrival [{*}$arrival_command]
  return [lmap corner {slow fast} {expr {[dict get $goal $corner] - [dict get $arrival $corner]}}]
}

# The band's registers are matched to the partitions' registers at both corners, with no offset,
# since any offset counts inside the 100 ps skew through both levels. The 45 ps that trees 9 and 10
# gave the band made up for partition views whose clock latency was too low (top routing 4).
# The gated registers are matched as a group of their own, with a chain ahead of the gates' net.
set band_before [band_arrival ungated]
set gated_before [band_arrival gated]
set partition_before [partition_arrival $internal]
puts [format "before matching: band registers %s ps, gated %s ps, partition registers %s ps at SS and FF, partition pins within %s ps" \
  [lmap corner {slow fast} {format %.1f [dict get $band_before $corner]}] \
  [lmap corner {slow fast} {format %.1f [dict get $gated_before $corner]}] \
  [lmap corner {slow fast} {format %.1f [dict get $partition_before $corner]}] [partition_spread]]
set goal [dict map {corner time} $band_before {
  expr {max($time, [dict get $gated_before $corner], [dict get $partition_before $corner])}
}]
set band_chain [grow_chain [list [root_buffer_of $band_root]] clkbuf_band_delay $middle_x $band_y \
  [list goal_margins $goal {band_arrival ungated}] mean]
set gate_chain [grow_chain [list [root_buffer_of $gate_root]] clkbuf_gate_delay $middle_x $band_y \
  [list goal_margins $goal {band_arrival gated}] mean]
set partition_halves [list [$block findInst clkbuf_trunk_partition_0] [$block findInst clkbuf_trunk_partition_1]]
set partition_chain [grow_chain $partition_halves clkbuf_partition_delay $middle_x $strip_y \
  [list goal_margins $goal [list partition_arrival $internal]] mean]
set partition_after [partition_arrival $internal]
puts [format "partition delay: %d buffers, partition registers %s ps at SS and FF" $partition_chain \
  [lmap corner {slow fast} {format %.1f [dict get $partition_after $corner]}]]

# The verdict registers run a little ahead of the band's mean at both corners, which saves delay
# cells on their inputs, whose minimum input delay is 0 from the mean. They are port registers, so
# the lead stays well inside the 45.5 ps window of the port-register check. At 45 ps, with the
# registers' own spread, they stood 92.3 ps from the mean (top routing 4).
set verdict_lead 15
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
set verdict_chain [grow_chain [list [root_buffer_of $verdict_root]] clkbuf_verdict_delay $spine_x $verdict_chain_y \
  [list verdict_margins $verdict_lead] mean]
# FINE MATCHING
# A chain buffer moves its branch by 13 to 24 ps at SS (BUFx2 to BUFx16f ahead of the band's root on
# closure run 4's tree, placement estimates), so a chain stops up to half a buffer from its goal, and
# the verdict registers' lead pulls the top's mean forward: closure run 4's top registers, as the
# SDC's reference register counts them, stood 5.4 ps (SS) and 6.6 ps (FF) ahead of the partitions'
# registers at this stage and 8.9 ps and 6.9 ps on sign-off's wires, where flat timing of both levels
# takes its reference register among the partitions' registers and read the crossbar class inputs'
# setup that much worse than the top's own run. A branch's root buffer sets the rest: sized from
# BUFx2 to BUFx16f ahead of the band's tree it moved the band's registers by 0 to 11 ps; the seven
# sizes below step through that range by at most 3 ps (BUFx12f, BUFx4f, BUFx16f, BUFx3, BUFx10,
# BUFx8 and BUFx4 at +0, 2.1, 3.2, 3.7, 5.2, 8.1 and 11.0 ps in that trial). The gated registers'
# root is sized to the partitions' registers first, then the band's delay so that the mean over all
# the top's registers meets them: its root alone, or, where that leaves the top's registers more
# than 2 ps early, one more chain buffer of one of the sizes ahead of it, whichever comes nearer,
# with the root sized again behind a chain buffer. On closure run 4's tree the root alone left them
# 3.2 ps early, and a BUFx16f ahead of it 0.7 ps late. The band's delay moves the top's mean later,
# so the verdict registers' chain grows again against their lead after it, and their root is sized,
# and the band's root once more for the mean that they leave. Sized before the band's delay, their
# root went to its slowest size and they still stood 41.2 ps ahead of the band's mean at SS at this
# stage, and 54 ps ahead of the mean through both levels on sign-off's wires, where they were the
# earliest sinks and the skew through both levels read 117.6 ps (closure run 5). With the chain
# buffer their inputs' hold misses at this stage grew from 27.6 to 37.7 ps, which the global route
# stage's delay cells in the verdict region take (trial on closure run 4's tree). If the top's
# registers are late in the end, the two halves of the partitions' trunk are sized instead.
# The partitions' registers' lead over the measured group, in ps, mean of SS and FF.
# The group is measured first, because its measurement brings the timing up to date, which the
# partitions' pins are read from.
proc group_margin {internal group} {
  if {$group eq "top"} {
    return [top_margin $internal]
  }
  set arrival [band_arrival $group]
  set partition [partition_arrival $internal]
  return [expr {([dict get $partition slow] - [dict get $arrival slow] + [dict get $partition fast] \
    - [dict get $arrival fast]) / 2.0}]
}
# The band's delay: its root sized alone, or one more chain buffer ahead of it with the root at the
# tree's buffer, each chain size in turn, and the root sized again behind the chain buffer kept.
proc fine_chain {root prefix x y masters measure} {
  set result [fine_size [list $root] $masters $measure]
  lassign $result kept before after
  fine_report "band's root, the top's registers against the partitions' registers" $result
  if {$after <= 2.0} {
    return
  }
  set feed [[$root findITerm A] getNet]
  set input [$root findITerm A]
  $root swapMaster [[ord::get_db] findMaster $::tree_buffer]
  set best_master ""
  set best $after
  foreach master $masters {
    set net [place_clock_buffer $master ${prefix}_fine {*}[list $x $y] $feed]
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    set margin [{*}$measure]
    if {abs($margin) < abs($best) - 0.05} {
      set best $margin
      set best_master $master
    }
    $input disconnect
    $input connect $feed
    odb::dbInst_destroy [[ord::get_db_block] findInst ${prefix}_fine]
    odb::dbNet_destroy $net
  }
  if {$best_master eq ""} {
    $root swapMaster [[ord::get_db] findMaster $kept]
    estimate_parasitics -placement
    puts "fine matching: no chain buffer ahead of the band's root comes nearer"
    return
  }
  set net [place_clock_buffer $best_master ${prefix}_fine $x $y $feed]
  $input disconnect
  $input connect $net
  estimate_parasitics -placement
  puts [format "fine matching: chain buffer %s ahead of the band's root (margin %.1f ps)" $best_master $best]
  fine_report "band's root behind it" [fine_size [list $root] $masters $measure]
}
fine_report "gated registers' root against the partitions' registers" \
  [fine_size [list [root_buffer_of $gate_root]] $fine_masters [list group_margin $internal gated]]
fine_chain [root_buffer_of $band_root] clkbuf_band_delay $middle_x $band_y $fine_masters [list group_margin $internal top]
proc verdict_margin {lead} {
  return [pick_margin [verdict_margins $lead] mean]
}
incr verdict_chain [grow_chain [list [root_buffer_of $verdict_root]] clkbuf_verdict_delay_fine $spine_x $verdict_chain_y \
  [list verdict_margins $verdict_lead] mean]
fine_report "verdict registers' root against their lead" \
  [fine_size [list [root_buffer_of $verdict_root]] $fine_masters [list verdict_margin $verdict_lead]]
fine_report "band's root again, the top's registers against the partitions' registers" \
  [fine_size [list [root_buffer_of $band_root]] $fine_masters [list group_margin $internal top]]
set top_margin [group_margin $internal top]
if {$top_margin < -2.0} {
  fine_report "partitions' trunk halves, the top's registers against the partitions' registers" \
    [fine_size $partition_halves $fine_masters [list group_margin $internal top]]
}
puts [format "gate delay: %d buffers, gated registers at %s ps at SS and FF" \
  $gate_chain [lmap corner {slow fast} {format %.1f [dict get [band_arrival gated] $corner]}]]
puts [format "band delay: %d buffers, band registers at %s ps at SS and FF, internal latency of the partitions %s ps" \
  $band_chain [lmap corner {slow fast} {format %.1f [dict get [band_arrival ungated] $corner]}] \
  [lmap corner {slow fast} {format %.1f [dict get $internal $corner]}]]
puts [format "verdict delay: %d buffers, verdict registers at %.1f ps, %s ps ahead of the band's mean at SS and FF" \
  $verdict_chain [verdict_arrival] [lmap margin [verdict_margins 0] {format %.1f $margin}]]
set cells_clock [llength [$block getInsts]]

# PROPAGATED CLOCKS
# The SDC takes its reference registers from the clock arrivals at the time it is read, so the
# tree's wires are estimated first.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::func_sdc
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
# The verdict inputs get their delay cells at global route, sized on its estimates, so hold
# repair passes over them here (size_verdict_delays).
set verdict_inputs [get_ports {verdict_valid* verdict_fail* verdict_seq*}]
set_false_path -hold -from $verdict_inputs
repair_timing -hold -hold_margin 10 -max_buffer_percent 30
unset_path_exceptions -hold -from $verdict_inputs

# Shift mode: the data pins were repaired against the functional setup above, so only the scan
# inputs and ports are repaired here.
read_shift_sdc
set data_pins [functional_data_pins]
set_false_path -hold -to $data_pins
estimate_parasitics -placement
repair_timing -hold -hold_margin 10 -max_buffer_percent 30
unset_path_exceptions -hold -to $data_pins
read_func_sdc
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
