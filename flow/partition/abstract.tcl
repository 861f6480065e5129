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
# into every arc from the clock port. A routed source is timed on its extracted wires with its
# clock tree propagated, and a globally routed one on its routes' estimates. A placed one is timed
# on placement estimates with an ideal clock, which serves the top's floorplan only.
set ::timing_view_session 1
set parasitics $::env(ABSTRACT_PARASITICS)
if {$parasitics ne "placement"} {
  set ::clock_tree_built 1
}
read_sdc $::env(PROJECT_ROOT)/constraints/egress_partition.func.sdc
switch $parasitics {
  extracted {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $views/egress_partition_$corner.spef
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
    error "ABSTRACT_PARASITICS must be extracted, global or placement, not '$parasitics'"
  }
}

# The functional SDC holds the scan enable low, which would leave the scan pins without arcs. The
# case is lifted, so that the view serves the top's shift mode too.
unset_case_analysis [get_ports scan_en]
write_timing_model -library_name egress_partition_$corner -cell_name egress_partition \
  $views/egress_partition_$corner.lib
