source $::env(PROJECT_ROOT)/flow/partition/libraries.tcl

if {[info exists ::env(NUM_CORES)]} {
  set_thread_count $::env(NUM_CORES)
}

# CORNERS
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast
foreach corner {slow fast} tag {SS FF} {
  foreach file [shift_liberty_files $tag $::env(PARTITION_DIR)/liberty] {
    read_liberty -corner $corner $file
  }
}

# LEVEL
set ::level_dir $::env(PARTITION_DIR)
set ::level_name egress_partition
set ::func_sdc $::env(PROJECT_ROOT)/constraints/egress_partition.func.sdc
set ::shift_sdc $::env(PROJECT_ROOT)/constraints/egress_partition.shift.sdc
set ::signal_layers M2-M6
set ::clock_layers M4-M6
set ::top_routing_layer M6
set ::rcx_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
# Inputs held by the functional case analysis, whose buffer trees repair_design passes over
set ::mode_ports {scan_en}
# Margins of the repairs on global routes, in percent of the slew limit and in ps. Sign-off read
# 35 ps less setup slack than the global routes (rst into a clock gate's enable, +20.2 against
# -15.3 ps at SS) and up to 344 ps of slew against 320 ps where the repair had left none
# (partition routing 7).
set ::repair_slew_margin 20
set ::repair_setup_margin 25
# Hold margin on global routes, in ps. With 5 ps sign-off read -0.7 ps at FF (xbar_data[232] into
# the staging write data, partition routing 8), and a partition's hold reads 4 to 6 ps worse within
# the top than alone.
set ::repair_hold_margin 10
# Last iteration of the detailed route. Partition routing 7 kept 3 markers at its 20th.
set ::droute_end_iter 20
# The ECO stage's repair round (eco.tcl). Its setup repair stops in its first move on the
# partition (RSZ-0074), so the round would make only the partition's own edits (level_eco_repair)
# and repair hold. It is not run: on the spread-pin partition its edits were one split cell out and
# one hold buffer in (hold -6.5 ps at FF on the extracted wires), and the detailed route of the 135
# nets they touched, on the full global route that gives them guides, left 7,873, 1,450 and 1,035
# markers after its first three passes (9, 8 and 4 minutes on 8 threads; closure run 8). The routed
# database goes on with its misses.
set ::eco_repair 0
set ::eco_setup_repair 0
set ::eco_global_route full

# The pins whose hold the functional pass of each repair covers against the functional setup, and
# which the shift-mode pass then leaves out: the registers' data pins.
proc functional_data_pins {} {
  return [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == D"]
}

# read_sdc adds to the constraints in place, and the shift SDC leaves scan_en free, so the
# functional mode's case analysis on it is lifted here.
proc read_shift_sdc {} {
  read_sdc $::shift_sdc
  unset_case_analysis [get_ports scan_en]
}

# The functional constraints set every port's delays again over the shift mode's.
proc read_func_sdc {} {
  read_sdc $::func_sdc
}

proc set_level_parasitics {} {
  set_parasitic_estimates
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

# ECO EDITS
# A tracker register behind its split cell (cts.tcl) was left short of setup on the routed
# partition: u_tracker/verdict_fail[7] at -3.5 ps behind an HB1xp67 of 36.7 ps at SS, with 54.7 ps
# of hold slack at FF against the cell's 22.6 ps there (timing agreement 1's partition trial,
# extracted wires; -4.5 ps in closure run 1's sign-off). A split cell on a failing path whose hold
# slack exceeds its own delay at FF by twice the hold margin of the global routes is taken out,
# and its loads go back onto the feedthrough net. remove_buffers keeps the timer in step; it is
# given at least one name, since with none it would take out every buffer.
# A repeater halfway along each failing hop was tried too, and taken out: on closure run 1's
# partition the hop verdict_in_seq[194] to verdict_out_seq[194] went from -0.7 to -24.8 ps, and
# the tracker register behind that net's split cell, near the west pins, to -18.0 ps, since the
# repeater stood 14 um east of it. With the split cells out, the one miss left was the hop
# verdict_in_seq[194] to verdict_out_seq[194] at -0.7 ps behind a BUFx6f; a BUFx12f there, tried too,
# gave -0.8 ps, its larger input taking on the input wire what it saved on the output.
proc level_eco_repair {} {
  set released {}
  foreach cell [get_cells -quiet verdict_hold_*] {
    set name [get_full_name $cell]
    set output [get_pins $name/Y]
    set input [get_pins $name/A]
    if {[get_property $output slack_max] >= 0} {
      continue
    }
    set delay [expr {max([get_property $output arrival_min_rise] - [get_property $input arrival_min_rise],
                         [get_property $output arrival_min_fall] - [get_property $input arrival_min_fall])}]
    if {[get_property $output slack_min] - $delay >= 2 * $::repair_hold_margin} {
      lappend released $name
      lappend ::eco_changed_nets [get_full_name [get_nets -of_objects $input]]
    }
  }
  if {[llength $released]} {
    remove_buffers {*}[get_cells $released]
    set left [llength [get_cells -quiet $released]]
    if {$left} {
      error "remove_buffers kept $left of the [llength $released] split cells given to it"
    }
  }
  puts "split cells taken out: [llength $released] ([join $released {, }])"
}
