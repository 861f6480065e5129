if {[info exists ::env(NUM_CORES)]} {
  set_thread_count $::env(NUM_CORES)
}

# CORNERS
# Slow and fast corners, each with the partition's view of that corner. The flops' libraries are
# read as copies whose clock gates pass their clock in shift mode (clock_gate_liberty.tcl).
source $::env(PROJECT_ROOT)/flow/clock_gate_liberty.tcl
source $::env(TOP_PLATFORM)/liberty_suppressions.tcl
set libraries $::env(TOP_PLATFORM)/lib/NLDM
define_corners slow fast
foreach corner {slow fast} corner_tag {SS FF} {
  foreach flavour {LVT RVT SLVT} {
    foreach file [list AO_${flavour}_${corner_tag}_nldm_211120.lib.gz INVBUF_${flavour}_${corner_tag}_nldm_220122.lib.gz \
                    OA_${flavour}_${corner_tag}_nldm_211120.lib.gz SIMPLE_${flavour}_${corner_tag}_nldm_211120.lib.gz \
                    SEQ_${flavour}_${corner_tag}_nldm_220123.lib] {
      read_liberty -corner $corner [ungated_liberty $libraries/asap7sc7p5t_$file $::env(TOP_RESULTS)/liberty]
    }
  }
}
read_liberty -corner slow $::env(TOP_PARTITION_LIB_SLOW)
read_liberty -corner fast $::env(TOP_PARTITION_LIB_FAST)

source $::env(PROJECT_ROOT)/flow/top/verdict_region.tcl

# LEVEL
set ::level_dir $::env(TOP_RESULTS)
set ::level_name egress_repacker
set ::func_sdc $::env(TOP_SDC)
set ::shift_sdc [file join [file dirname $::env(TOP_SDC)] egress_repacker.shift.sdc]
set ::signal_layers M2-M7
set ::clock_layers M4-M7
set ::top_routing_layer M7
set ::rcx_rules $::env(TOP_PLATFORM)/rcx_patterns.rules
# Inputs held by the functional case analysis, whose buffer trees repair_design passes over
set ::mode_ports {scan_en scan_mode}
# Margins of the repairs on global routes, in percent of the slew limit and in ps
set ::repair_slew_margin 10
set ::repair_setup_margin 5
set ::repair_hold_margin 5
# Last iteration of the detailed route, counted from 0. The markers stood at 64 from the 5th to the
# 7th iteration, and the 8th, the first on stubborn tiles, grew to 37.8 GB and was ended by the
# kernel's out-of-memory killer twice (top routing 6). Top routing 4 had kept 8 markers from its
# 13th to its 16th.
set ::droute_end_iter 7
# Hold is repaired on the routed database's extracted wires, where sign-off read 24 gated registers'
# data inputs up to 9.8 ps short at FF that the global routes' estimates had passed (top routing 7's
# trial). The top's detailed route converged from 7,547 markers to none in 29 minutes.
set ::eco_repair 1
set ::eco_setup_repair 1
set ::eco_global_route incremental

# The pins whose hold the functional pass of each repair covers against the functional setup, and
# which the shift-mode pass then leaves out: the registers' data pins, and the partitions' inputs
# other than their scan and clock pins. With the partitions' inputs left in, the ECO stage's
# shift-mode pass put an HB1xp67 on crossbar class inputs of partitions 4 to 6 that the functional
# pass had left for their setup, and setup read -9.7 ps at SS there (closure run 4).
proc functional_data_pins {} {
  set pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == D"]
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == egress_partition" *] -filter "direction == input"] {
    if {![regexp {^(scan_|clk_core$)} [get_property $pin lib_pin_name]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# read_sdc adds to the constraints in place, so the functional mode's exceptions on the scan ports
# (no hold check, a bound of one core period) stayed when the shift constraints were read over them.
# The flow's shift-mode repairs then never saw the scan inputs' hold, which sign-off read at -39.4 ps
# at FF on scan_in[0] (top routing 7's trial). The functional case analysis on scan_en is lifted
# too, since the shift SDC leaves it free.
proc read_shift_sdc {} {
  read_sdc $::shift_sdc
  unset_case_analysis [get_ports scan_en]
  unset_path_exceptions -from [get_ports scan_in*]
  unset_path_exceptions -to [get_ports scan_out*]
}

# The functional constraints bound the scan ports but give them no delays, so the shift mode's
# delays stayed on them when the functional constraints were read back: scan_out kept its 4000 ps
# output delay under the 909 ps bound and read -3,974 ps, and the ECO stage's setup repair spent
# itself on that path (86 cells resized on the scan_out chain of release 1.0's top, while
# verdict_fail_q[29] kept its -22.8 ps). An input delay with a reference pin can only be replaced
# (sdc.tcl), and a removed output delay took the port out of the functional bound, so the scan
# ports' delays become 0 ps on the same clocks, which under the bound's -ignore_clock_latency times
# them as the functional constraints alone do.
proc read_func_sdc {} {
  set_input_delay 0 -clock [get_clocks clk_core] [get_ports {scan_in[0] scan_in[1]}]
  set_input_delay 0 -clock [get_clocks clk_reg] [get_ports {scan_in[2]}]
  set_output_delay 0 -clock [get_clocks clk_core] [get_ports {scan_out[0] scan_out[1]}]
  set_output_delay 0 -clock [get_clocks clk_reg] [get_ports {scan_out[2]}]
  read_sdc $::func_sdc
}

# The platform estimates clock wires at 51 ohm/um, but the trunks are routed on M6 and M7.
proc set_level_parasitics {} {
  source $::env(TOP_PLATFORM)/setRC.tcl
  set_wire_rc -clock -layer M6
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# FILL
# Each threshold flavour has its own implant, so a gap next to a cell takes a filler of that cell's
# flavour. Decap comes first, so that every gap wide enough holds some.
set ::fill_cells {}
foreach flavour {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend ::fill_cells ${cell}_ASAP7_75t_$flavour
  }
}

# Cells that repair adds inside the verdict region join it before each legalization.
proc level_before_legalization {} {
  join_verdict_region
}

# The verdict inputs' delay cells are sized on the global routes, and grown again on extracted
# wires in the ECO stage (verdict_region.tcl).
proc level_before_repair {} {
  size_verdict_delays 10 20
}
proc level_eco_repair {} {
  detailed_placement
  match_clock_on_wires
  resize_verdict_delays 5 10
  size_partition_input_holds 2
}

# CLOCK MATCHING BETWEEN THE LEVELS
# The tree stage (cts.tcl) and the ECO round match the top's registers to the partitions' registers.
# The partitions' registers' mean clock arrival from their clock pin at each corner, which the
# partition's view sessions write beside each view (flow/partition/abstract.tcl). The midpoint of the
# view's min_clock_tree_path and max_clock_tree_path, used before, stood 12.4 ps (SS) and 11.1 ps
# (FF) above the mean, and the band's registers came that much late (closure run 3).
proc partition_latency {view} {
  set file [file rootname $view].latency
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp -line {^clk_core ([0-9.]+)$} $text -> value]} {
    error "no clk_core latency in $file"
  }
  return $value
}
# Both sides are measured as the port budgets count them, at each corner: the band by the mean
# clock arrival over its registers, and a partition's registers by the midpoint of its pin's early
# and late arrival, as the SDC's reference pin is, plus its registers' mean latency.
proc partition_arrival {internal} {
  set arrival [dict create slow 0.0 fast 0.0]
  set pins [get_pins g_partition*/clk_core]
  foreach pin $pins {
    dict for {corner time} [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk_core] {
      dict set arrival $corner [expr {[dict get $arrival $corner] + ($time * 1e12 + [dict get $internal $corner]) / [llength $pins]}]
    }
  }
  return $arrival
}
# The partitions' registers' lead over the top's registers as the SDC's reference register counts
# them (every register of the top, the verdict registers included), in ps, mean of SS and FF. The
# top's registers are measured first, because their measurement brings the timing up to date, which
# the partitions' pins are read from.
proc top_margin {internal} {
  lassign [::clock_arrival::measure clk_core] name pins means
  set partition [partition_arrival $internal]
  return [expr {([dict get $partition slow] + [dict get $partition fast]) / 2.0
    - ([dict get $means slow] + [dict get $means fast]) / 2.0 * 1e12}]
}
# Clock buffer sizes for the matching's last step: at the band's root on closure run 4's tree they
# moved the band's registers by +0, 2.1, 3.2, 3.7, 5.2, 8.1 and 11.0 ps at SS, in this order.
set fine_masters {BUFx12f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx3_ASAP7_75t_SL
  BUFx10_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
# Sizes the instances together to each master in turn and keeps the one that brings the margin
# nearest zero, timing each on the wires that the update command gives. Returns the master kept and
# the margins before and after.
proc fine_size {instances masters measure {update {estimate_parasitics -placement}}} {
  set kept [[[lindex $instances 0] getMaster] getName]
  set before [{*}$measure]
  set best $before
  foreach master $masters {
    foreach inst $instances {
      $inst swapMaster [[ord::get_db] findMaster $master]
    }
    {*}$update
    set margin [{*}$measure]
    if {abs($margin) < abs($best) - 0.05} {
      set best $margin
      set kept $master
    }
  }
  foreach inst $instances {
    $inst swapMaster [[ord::get_db] findMaster $kept]
  }
  {*}$update
  return [list $kept $before [{*}$measure]]
}
proc fine_report {label result} {
  puts [format "fine matching: %s %s (margin %.1f to %.1f ps)" $label {*}$result]
}

# CLOCK MATCH ON EXTRACTED WIRES
# The tree stage matches on placement estimates, which read closure run 4's band tree 13.6 ps and the
# partitions' pins 6.2 ps slower at SS than sign-off's wires, so the top's registers stood 8.9 ps
# (SS) ahead of the partitions' registers on sign-off's wires where the tree stage had left them
# 5.4 ps ahead. The ECO round measures again on its extracted wires and, where the top's registers
# are more than 2 ps early, sizes the buffer that feeds all of the band's branches (ungated, gated
# and verdict registers), found by walking up from the band's root to the first net with more than
# one sink, or, where they are more than 2 ps late, the two halves of the partitions' trunk; the SDC
# is then read again, so that the ports' reference registers follow. The resized buffers' nets are
# routed again with the round's other changes. Sizing the band's root alone moved its registers
# against the gated ones, and a release sum register's setup then read -14.7 ps at SS (closure
# run 4's routed top).
# The instance that drives the net, or an empty string.
proc root_buffer_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
}
proc band_feed_buffer {} {
  set block [ord::get_db_block]
  set inst [$block findInst clkbuf_band_root]
  for {set depth 0} {$depth < 10} {incr depth} {
    set net [[$inst findITerm A] getNet]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr sinks
      }
    }
    set inst [root_buffer_of $net]
    if {$inst eq "" || ![string match BUF* [[$inst getMaster] getName]]} {
      error "no buffer drives the band's clock feed at [$net getName]"
    }
    if {$sinks > 1} {
      return $inst
    }
  }
  error "no net with more than one sink within 10 buffers above the band's root"
}
proc match_clock_on_wires {} {
  set internal [dict create]
  foreach corner {slow fast} view [list $::env(TOP_PARTITION_LIB_SLOW) $::env(TOP_PARTITION_LIB_FAST)] {
    dict set internal $corner [partition_latency $view]
  }
  set block [ord::get_db_block]
  set margin [top_margin $internal]
  if {$margin > 2.0} {
    set feed [band_feed_buffer]
    fine_report "on extracted wires, the band's feed [$feed getName]" \
      [fine_size [list $feed] $::fine_masters [list top_margin $internal] {}]
  } elseif {$margin < -2.0} {
    fine_report "on extracted wires, partitions' trunk halves" \
      [fine_size [list [$block findInst clkbuf_trunk_partition_0] [$block findInst clkbuf_trunk_partition_1]] \
        $::fine_masters [list top_margin $internal] {}]
  } else {
    puts [format "clock match on extracted wires: the top's registers %.1f ps from the partitions' registers, left" \
      [expr {-$margin}]]
    return
  }
  read_func_sdc
}

# PARTITION INPUTS' HOLD
# With the band matched to the partitions' mean register latency, the crossbar inputs' reference
# register is earlier, and their hold at the partitions' pins fell short at FF by up to 12.6 ps where
# setup at SS kept 34.8 to 44.7 ps (closure run 4). The hold repair's smallest delay cell
# (HB1xp67, 18 ps at FF and 43.9 ps at SS there) overshoots that window on some pins, and the repair
# placed nothing on any of them. Each partition data input short of MARGIN at FF gets its driving
# buffer resized over the buffers of every drive and threshold voltage, keeping the size that meets
# hold by MARGIN with the most setup slack at SS, also by MARGIN; where none does, an HB1xp67 goes
# ahead of the driver and the driver is sized again. A pin that neither holds is left to the repair.
proc partition_input_buffer_sizes {} {
  set sizes {}
  foreach size {2 3 4 4f 5 6f 8 10 12 12f 16f} {
    foreach threshold {R L SL} {
      lappend sizes BUFx${size}_ASAP7_75t_$threshold
    }
  }
  return $sizes
}
proc size_for_window {driver pin margin} {
  set original [get_property $driver ref_name]
  set best ""
  set best_setup ""
  foreach cell [partition_input_buffer_sizes] {
    replace_cell [get_full_name $driver] $cell
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if {$hold >= $margin && $setup >= $margin && ($best eq "" || $setup > $best_setup)} {
      set best $cell
      set best_setup $setup
    }
  }
  replace_cell [get_full_name $driver] [expr {$best eq "" ? $original : $best}]
  return $best
}
proc size_partition_input_holds {margin} {
  set block [ord::get_db_block]
  set sized 0
  set delayed 0
  set left 0
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == egress_partition" *] -filter "direction == input"] {
    if {[regexp {^(scan_|clk_core$)} [get_property $pin lib_pin_name]]} {
      continue
    }
    set hold [get_property $pin slack_min]
    if {![string is double -strict $hold] || $hold >= $margin} {
      continue
    }
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    if {[llength $driver] != 1 || ![string match BUF* [get_property $driver ref_name]]} {
      incr left
      continue
    }
    set before [get_property $driver ref_name]
    if {[size_for_window $driver $pin $margin] ne ""} {
      incr sized
      puts [format "partition input %s: hold %.1f ps, %s to %s, hold %.1f ps and setup %.1f ps" [get_full_name $pin] \
        $hold $before [get_property $driver ref_name] [get_property $pin slack_min] [get_property $pin slack_max]]
      continue
    }
    # A delay cell ahead of the driver, placed at it and legalized with the repair's cells. Between the
    # driver and the pin it drove the pin's load alone and took 60 ps more at SS.
    set db_driver [sta::sta_to_db_inst $driver]
    set input [$db_driver findITerm A]
    set net [$input getNet]
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R] partition_input_hold_$delayed]
    $delay setLocation {*}[$db_driver getLocation]
    $delay setPlacementStatus PLACED
    set branch [odb::dbNet_create $block partition_input_hold_net_$delayed]
    [$delay findITerm A] connect $net
    [$delay findITerm Y] connect $branch
    $input disconnect
    $input connect $branch
    if {[size_for_window $driver $pin $margin] ne ""} {
      incr delayed
      lappend ::eco_changed_nets [$net getName]
      puts [format "partition input %s: hold %.1f ps, HB1xp67 ahead of its driver and %s to %s, hold %.1f ps and setup %.1f ps" \
        [get_full_name $pin] $hold $before [get_property $driver ref_name] [get_property $pin slack_min] [get_property $pin slack_max]]
      continue
    }
    # Neither holds: the delay cell comes out again.
    $input disconnect
    $input connect $net
    [$delay findITerm A] disconnect
    [$delay findITerm Y] disconnect
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $branch
    incr left
    puts [format "partition input %s: hold %.1f ps, no buffer size holds it, with or without an HB1xp67 ahead; left to the repair" \
      [get_full_name $pin] $hold]
  }
  puts "partition inputs short of hold: $sized sized, $delayed given a delay cell, $left left to the repair"
}

# CLOCK WIRE RULES
# The global router cannot clear the gcells of the partition pins that lie inside a partition's
# outline, and it answered each round of 50 iterations by taking the double-width rule off one more
# clock net near them: the partition tree's nets, the tree builder's root nets and clk_reg, about
# eight rounds (top clock trees 4 to 9). Only the trunk keeps the rule, the others lose it before the
# route.
proc level_before_global_route {} {
  set dropped 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && ![string match clknet_trunk_* [$net getName]]} {
      $net setNonDefaultRule NULL
      incr dropped
    }
  }
  puts "clock wire rule taken off $dropped nets outside the trunk"

  # The partitions' abstracts block M1 to M6, and M7 over them is kept for the grid. Two nets came
  # down from M7 onto partitions' north pins 4 um inside their outlines and shorted to their M6
  # straps (top routings 4 and 6).
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer M7]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      odb::dbObstruction_create $block $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}
