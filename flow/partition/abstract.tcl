source $::env(PROJECT_ROOT)/flow/partition/libraries.tcl

# One corner a session, because with several corners loaded every view takes the slow corner's
# clock-to-output, which hides hold misses at the top.
set corner $::env(ABSTRACT_CORNER)
set views $::env(ABSTRACT_VIEWS)
file mkdir $views

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
read_libraries $corner
read_db $::env(ABSTRACT_SOURCE)

# LEF ABSTRACT
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/egress_partition.lef
}

# TIMING VIEW
# The constraints are read without their driving cell, which write_timing_model would otherwise add
# into every arc from the clock port. The final views are timed on sign-off's own parasitics with
# the clock tree propagated. OpenROAD's extraction, annotated in the session, gave the timer a
# fraction of the wire capacitance that its own SPEF holds, and views written so put the clock tree
# 86 ps early at SS (partition routing 7), so an extracted view reads its SPEF back.
# A globally routed source is timed on its routes' estimates. A placed one is timed on placement
# estimates with an ideal clock, which serves the top's floorplan only.
set ::timing_view_session 1
set parasitics $::env(ABSTRACT_PARASITICS)
if {$parasitics ne "placement"} {
  set ::clock_tree_built 1
}
read_sdc $::env(PROJECT_ROOT)/constraints/egress_partition.func.sdc
switch $parasitics {
  signoff {
    read_spef $::env(ABSTRACT_SPEF)
    file copy -force $::env(ABSTRACT_SPEF) $views/egress_partition_$corner.spef
  }
  extracted {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $views/egress_partition_$corner.spef
    read_spef $views/egress_partition_$corner.spef
  }
  global {
    set_parasitic_estimates
    estimate_parasitics -global_routing
  }
  placement {
    set_parasitic_estimates
    estimate_parasitics -placement
  }
  default {
    error "ABSTRACT_PARASITICS must be signoff, extracted, global or placement, not '$parasitics'"
  }
}

# The functional SDC holds the scan enable low, which would leave the scan pins without arcs. The
# case is lifted, so that the view serves the top's shift mode too.
unset_case_analysis [get_ports scan_en]

write_timing_model -library_name egress_partition_$corner -cell_name egress_partition \
  $views/egress_partition_$corner.lib

# REGISTER CLOCK LATENCY
# The top matches its own registers' clock to the partitions' registers, so that its ports' budgets
# count from the same mean arrival as flat timing of both levels, where the partitions' registers are
# most of the registers. The view's min_clock_tree_path and max_clock_tree_path are the earliest and
# latest clock pin, and their midpoint stood 12.4 ps (SS) and 11.1 ps (FF) above the registers' mean
# arrival. Matched to it, the top's registers came 17 ps after the partitions' registers at FF
# through both levels, and flat hold at the top's input ports read 15 ps worse than the top's own
# run, which takes its reference register among its own (closure run 3). The mean arrival over
# the registers, as the SDC's port budgets count it, is written beside the view, with the SDC's
# derates as read.
if {$parasitics ne "placement"} {
  lassign [::clock_arrival::measure clk_core] name pins means
  if {[dict size $means] != 1} {
    error "the clock's mean register arrival came for [dict size $means] corners, not one"
  }
  set mean [expr {[lindex [dict values $means] 0] * 1e12}]
  set handle [open $views/egress_partition_$corner.latency w]
  puts $handle "# Mean clock arrival at egress_partition's registers from its clk_core pin at $corner, in ps,"
  puts $handle "# as the SDC's port budgets count it over [dict size $pins] registers (written by flow/partition/abstract.tcl)"
  puts $handle [format "clk_core %.2f" $mean]
  close $handle
  puts [format "mean register clock arrival at %s: %.2f ps over %d registers" $corner $mean [dict size $pins]]
}

# DERATES (flow/derated_view.tcl)
# Measured once the view is written, since the measurement changes the ports' delays, and reading
# the SDC again changed the view's clock-to-output arcs by 8.4 ps at SS (its reference registers
# were then taken on the extracted wires).
source $::env(PROJECT_ROOT)/flow/derated_view.tcl
add_derates_to_view $views/egress_partition_$corner.lib [derate_additions [list clk_core [all_inputs -no_clocks]]] \
  $views/egress_partition_$corner.derates
