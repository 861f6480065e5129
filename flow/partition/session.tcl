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
# The ECO stage's repair round (eco.tcl)
set ::eco_repair 0

proc read_shift_sdc {} {
  read_sdc $::shift_sdc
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
