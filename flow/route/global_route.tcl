source $::env(ROUTE_SESSION)
read_db $::env(ROUTE_INPUT)

set ::clock_tree_built 1
read_sdc $::func_sdc
set_level_parasitics
set_routing_layers -signal $::signal_layers -clock $::clock_layers

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
unset_dont_use {HB*xp67_ASAP7*}

set block [ord::get_db_block]
set report_dir $::level_dir/reports
file mkdir $report_dir

# GLOBAL ROUTE
# M2 carries the rails' vias and most pin access, so it gives up more of its tracks than the
# layers above it. With 0.20 above M3 the partition's north zone kept 116 gcells over capacity by
# one track each (partition routing 2).
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4-[lindex [split $::signal_layers -] 1] 0.10
# The router writes its report only when it leaves congestion, so an old one is removed first.
file delete -force $report_dir/congestion.rpt
if {[info procs ::level_before_global_route] ne ""} {
  level_before_global_route
}
pin_access
# The worst 2% of nets by slack keep their routes through the congestion iterations. Rerouted
# around the partition's north zone, a verdict feedthrough net took 27 fF and missed its hop by
# 26.9 ps on global routes (partition routing 9, first global route).
global_route -congestion_iterations 50 -allow_congestion -verbose -critical_nets_percentage 2 \
  -congestion_report_file $report_dir/congestion.rpt

# Overflow is reported as a list of markers, one a congested area. At the top, a partition's edge
# pins lie 0.3 um inside its outline, where its abstract blocks M1 to M6, so the gcells that hold
# them have no room on those layers and show overflow however the nets are spread (up to 29 gcells
# in the top's probes, all in that row). The detailed router reaches each pin along its own layer
# from outside the block. Markers inside a block's outline are counted apart and left to the
# detailed route, whose marker count must then be zero. Every other marker stops the flow.
proc overflow_areas {report} {
  set inside 0
  set outside 0
  if {![file exists $report]} {
    return [list 0 0]
  }
  set file [open $report]
  set text [read $file]
  close $file
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set blocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend blocks [$inst getBBox]
    }
  }
  foreach {-> x1 y1 x2 y2} [regexp -all -inline -line {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    set within 0
    foreach box $blocks {
      if {$x1 * $dbu >= [$box xMin] && $x2 * $dbu <= [$box xMax] && $y1 * $dbu >= [$box yMin] && $y2 * $dbu <= [$box yMax]} {
        set within 1
      }
    }
    if {$within} {
      incr inside
    } else {
      incr outside
    }
  }
  if {$inside + $outside != [regexp -all -line {^\s*violation type} $text]} {
    error "$report has a marker without a readable bbox"
  }
  return [list $inside $outside]
}
lassign [overflow_areas $report_dir/congestion.rpt] inside outside
puts "global route overflow areas: $outside, and $inside inside a block's outline at its pins"
if {$outside > 0} {
  write_db $::level_dir/grt_congested.odb
  error "global route left $outside congested areas, see $report_dir/congestion.rpt"
}

estimate_parasitics -global_routing
# The constraints take each port's reference register from the clock arrivals at the time they are
# read (at_mean_arrival). Read above on no wires, they are read again on the global routes. On
# partition routing 9's final database with sign-off's SPEF, the reference taken on no wires gave
# u_tracker/verdict_seq[1][58] a setup slack of -8.9 ps at SS, the one taken on that SPEF -16.9 ps,
# which is sign-off's figure (release 1.0).
read_sdc $::func_sdc
puts "after global route"
foreach scene {slow fast} {
  report_checks -path_delay min_max -scenes $scene -format slack_only -digits 1
}

# REPAIR ON GLOBAL ROUTES
# Each repair is followed by legalization and an incremental route of the nets that it moved.
proc reroute_changes {} {
  global_route -start_incremental
  if {[info procs ::level_before_legalization] ne ""} {
    level_before_legalization
  }
  detailed_placement
  # An incremental route that cannot clear its overflow stops the stage (GRT-0232). With
  # -allow_congestion the partition's incremental routes left congestion (GRT-0115) where they had
  # left none without it, and a full route of the repaired partition then left 4 gcells over
  # capacity (partition routing 6).
  global_route -end_incremental -congestion_report_file $::level_dir/reports/congestion_incremental.rpt
  estimate_parasitics -global_routing
}

# Cells that a level sizes itself on the global routes go in ahead of the repairs.
if {[info procs ::level_before_repair] ne ""} {
  level_before_repair
}

# The scan enable's tree was built at placement and its routed wires are longer, so its case
# analysis is lifted for this repair too (partition routing 3: 344 ps of slew against 320 ps).
unset_case_analysis [get_ports $::mode_ports]
repair_design -slew_margin $::repair_slew_margin -cap_margin 10
set_case_analysis 0 [get_ports $::mode_ports]
reroute_changes

repair_timing -setup -setup_margin $::repair_setup_margin
repair_timing -hold -hold_margin $::repair_hold_margin -max_buffer_percent 20
reroute_changes

# Shift mode: the data pins were repaired against the functional setup above, so only the scan
# inputs and ports are repaired here.
read_shift_sdc
set data_pins [functional_data_pins]
set_false_path -hold -to $data_pins
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::repair_hold_margin -max_buffer_percent 20
unset_path_exceptions -hold -to $data_pins
read_func_sdc
reroute_changes

# The incremental routes of the repairs lengthen some nets again, which left 14 pins up to 402 ps
# of slew against 320 ps (partition routing 9, first global route), so slew is repaired once more.
unset_case_analysis [get_ports $::mode_ports]
repair_design -slew_margin $::repair_slew_margin -cap_margin 10
set_case_analysis 0 [get_ports $::mode_ports]
reroute_changes

# ANTENNAS
repair_antennas -iterations 5 -ratio_margin 10
check_placement -verbose
check_antennas -report_file $report_dir/antennas_global_route.rpt

write_db $::env(ROUTE_OUTPUT)

# REPORTS
estimate_parasitics -global_routing
report_design_area
foreach scene {slow fast} {
  puts "corner $scene"
  report_checks -path_delay min_max -scenes $scene -format slack_only -digits 1
}
report_tns -max -digits 1
report_tns -min -digits 1
report_checks -path_delay max -scenes slow -group_path_count 10 -format end -digits 1
report_checks -path_delay min -scenes fast -group_path_count 10 -format end -digits 1
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
read_shift_sdc
puts "shift mode"
foreach scene {slow fast} {
  report_checks -path_delay min_max -scenes $scene -format slack_only -digits 1
}
