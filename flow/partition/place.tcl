source $::env(PROJECT_ROOT)/flow/partition/libraries.tcl

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
read_libraries SS
read_db $::env(PARTITION_DIR)/pdn.odb

# SCAN FLOPS
source $::env(PROJECT_ROOT)/flow/partition/scan_swap.tcl
global_connect

read_sdc $::env(PROJECT_ROOT)/constraints/egress_partition.func.sdc
set_parasitic_estimates

# TIE CELLS
# Synthesis leaves one tie cell a module, so each constant load gets its own before placement.
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H

# PORT BUFFERS
# The verdict feedthrough keeps the one buffer that synthesis put between its pins, which serves
# both ports and leaves the hop within its 75 ps.
# The scan enable is a constant under the functional case analysis, which buffer_ports and
# repair_design pass over, so the case is lifted until its buffer tree is built.
unset_case_analysis [get_ports scan_en]
set verdict_nets [get_nets {verdict_in_* verdict_out_*}]
set_dont_touch $verdict_nets
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
unset_dont_touch $verdict_nets

# VERDICT FEEDTHROUGH
# Each verdict bit's register hangs on the feedthrough buffer's output, so that the west pin drives
# only the buffer, over a short wire from its pin. Placed by wire length alone, the buffer sat
# near the register and the pin's own long wire took most of the 70 ps hop (partition routing 3).
set block [ord::get_db_block]
set feedthrough_buffers {}
foreach bterm [$block getBTerms] {
  if {![string match verdict_in_* [$bterm getName]]} {
    continue
  }
  set input [$bterm getNet]
  set buffer ""
  set loads {}
  foreach iterm [$input getITerms] {
    set output [[$iterm getInst] findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getBTerms] ne ""} {
      set buffer [$iterm getInst]
    } else {
      lappend loads $iterm
    }
  }
  if {$buffer eq ""} {
    error "[$bterm getName] has no feedthrough buffer"
  }
  set output [[$buffer findITerm Y] getNet]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  $buffer swapMaster [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
  lappend feedthrough_buffers [list $buffer [[lindex [$bterm getBPins] 0] getBBox]]
}
puts "verdict feedthrough buffers: [llength $feedthrough_buffers]"

# GLOBAL PLACEMENT
# Routability-driven placement spreads the north zone, whose verdict bus and tracker logic crowd
# its horizontal tracks. The feedthrough buffers are then moved next to their west pins.
# The tracker's cells keep a site free on each side. Abutted, its AO and OA cells left the detailed
# router no legal access to some pins, and 74 of the 126 markers after the 15th pass stood in one
# 5 um square of its verdict match (closure run 6). There 61% of the tracker's cells touched a
# neighbour, and with the gaps 9% do, while the zone's cell density stays as it was.
set_placement_padding -instances [get_cells u_tracker/*] -left 1 -right 1
global_placement -timing_driven -routability_driven -density 0.62
set dbu [$block getDbUnitsPerMicron]
foreach entry $feedthrough_buffers {
  lassign $entry buffer pin_box
  $buffer setLocation [expr {[$pin_box xMax] + $dbu}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
}

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]

# TIMING REPAIR
# The setup margin of 10 ps keeps some slack for the step from placement estimates to the tree.
repair_timing -setup -setup_margin 10

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(PARTITION_DIR)/placed.odb

# TIMING AT SS
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
