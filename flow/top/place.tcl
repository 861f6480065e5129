read_db $::env(TOP_RESULTS)/2_pdn.odb

# TIMING
# Slow and fast corners, each with the partition's view of that corner.
source $::env(TOP_PLATFORM)/liberty_suppressions.tcl
set libraries $::env(TOP_PLATFORM)/lib/NLDM
define_corners slow fast
foreach corner {slow fast} corner_tag {SS FF} {
  foreach flavour {LVT RVT SLVT} {
    foreach file [list AO_${flavour}_${corner_tag}_nldm_211120.lib.gz INVBUF_${flavour}_${corner_tag}_nldm_220122.lib.gz \
                    OA_${flavour}_${corner_tag}_nldm_211120.lib.gz SIMPLE_${flavour}_${corner_tag}_nldm_211120.lib.gz \
                    SEQ_${flavour}_${corner_tag}_nldm_220123.lib] {
      read_liberty -corner $corner $libraries/asap7sc7p5t_$file
    }
  }
}
read_liberty -corner slow $::env(TOP_PARTITION_LIB_SLOW)
read_liberty -corner fast $::env(TOP_PARTITION_LIB_FAST)
read_sdc $::env(TOP_SDC)
source $::env(TOP_PLATFORM)/setRC.tcl

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M4-M7

# TIE CELLS
# Synthesis leaves one tie cell a module, so each constant load gets its own before placement.
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_L/H

# PORT BUFFERS
# Every port gets its own buffer, and those of the egress and link ports stand in the south strip.
# buffer_ports leaves out inputs under case analysis, so the scan enable and scan mode get theirs
# by name.
buffer_ports -inputs -outputs -buffer_cell $::env(TOP_PORT_BUFFER)
insert_buffer -buffer_cell $::env(TOP_PORT_BUFFER) -net scan_en -buffer_name scan_en_input
insert_buffer -buffer_cell $::env(TOP_PORT_BUFFER) -net scan_mode -buffer_name scan_mode_input

# GLOBAL PLACEMENT
# The spine's soft blockage is made hard while the logic is placed, since the global placer pulled
# the verdict registers down the spine toward the first partition's verdict pins, beyond the
# legalizer's reach of the band. Clock buffers and the verdict repeaters are legalized into the
# spine later, once it is soft again.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set box [$blockage getBBox]
    set spine_hold [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set spine $box
  }
}
# BAND WEST END
# The register port, the top's registers and the configuration master gather east of the verdict
# region, pulled by the west and verdict pins, at 60% of the rows over the first 28 um against 52%
# in the rest of the band, and a global route left 104 congested gcells there (top clock tree 11).
# Their cells are padded by two sites on each side, which spreads them east along the band. A
# blockage of 40% density there made the global placer diverge (GPL-0305).
# The padding is taken off again after global placement, since the legalizer crashed on the padding
# of cells that repair_design had removed.
set padded [get_cells -hierarchical {u_reg_port/* u_top_regs/* u_cfg_master/*}]
set_placement_padding -left 2 -right 2 -instances $padded

# At the placer's default overflow of 10%, the cells still overlapping were those at the band's
# west end, pulled there by the verdict and register port pins, and the legalizer found no rows
# for eight of them (DPL-0036).
# The timing-driven passes weight the nets but keep none of their own repair_design changes; the
# repair after global placement buffers the placed netlist. With those changes kept (the placer's
# default), the partition's views with the derates added to their input arcs put 497 other cells in
# the verdict region's place, and four top layouts of closure run 2 left their global route over
# capacity at the band's west end. Not kept, on the same views, 338 cells stood there and the global
# route cleared in one extra round with no overflow (341,073 um of wire), as it did with the
# timing-driven passes left out (336 cells, 340,834 um).
global_placement -timing_driven -keep_resize_below_overflow 0 -density 0.60 -overflow 0.04
set_placement_padding -left 0 -right 0 -instances $padded

# The verdict region reaches into the spine's top, so the spine's hard blockage stops below it
# while the region is legalized.
source $::env(PROJECT_ROOT)/flow/top/verdict_region.tcl
set region_box [create_verdict_region $block $spine]
odb::dbBlockage_destroy $spine_hold
set spine_hold [odb::dbBlockage_create $block [$spine xMin] [$spine yMin] [$spine xMax] [$region_box yMin]]
gather_verdict_region

# SCAN ENABLE TRUNK
# The partitions' scan enable pins get a trunk of their own: one buffer above each partition's pin,
# west to east, the first driven from the port. On the port buffer's net with the top's 3,199 scan
# enables, repair_design hung partition 7's pin 33 buffers deep along the band (3.3 ns), and the
# shift mode missed setup there by 728.0 ps at global route, where the plan leaves the top 1.0 ns of
# the scan enable's cycle (closure run 7's trial). The trunk's stages are 64 um apart and drive one
# pin and the next stage each. Its nets are named apart from its cells (scan_en_trunk_net_N for the
# output of scan_en_trunk_N), since a Verilog netlist cannot hold a cell and a net of one name.
set trunk_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set port_net [[$block findBTerm scan_en] getNet]
set trunk_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend trunk_pins [list [[$inst getBBox] xMin] [$inst findITerm scan_en]]
  }
}
if {[llength $trunk_pins] != 8} {
  error "the scan enable trunk found [llength $trunk_pins] partitions, not 8"
}
set trunk_in $port_net
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set trunk_stage 0
foreach entry [lsort -integer -index 0 $trunk_pins] {
  set pin [lindex $entry 1]
  lassign [$pin getAvgXY] found pin_x pin_y
  if {!$found} {
    error "[[$pin getInst] getName]/scan_en has no placed pin shape"
  }
  set stage [odb::dbInst_create $block $trunk_master scan_en_trunk_$trunk_stage]
  set trunk_out [odb::dbNet_create $block scan_en_trunk_net_$trunk_stage]
  [$stage findITerm A] connect $trunk_in
  [$stage findITerm Y] connect $trunk_out
  $pin disconnect
  $pin connect $trunk_out
  $stage setLocation $pin_x [expr {$pin_y + 2 * $row_height}]
  $stage setPlacementStatus PLACED
  set trunk_in $trunk_out
  incr trunk_stage
}
global_connect

# REPAIR
# The scan enable and scan mode are constants under the functional case analysis, which
# repair_design passes over, so the case is lifted until their buffer trees are built.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# LEGALIZATION
join_verdict_region
detailed_placement
odb::dbBlockage_destroy $spine_hold
optimize_mirroring
check_placement -verbose

write_db $::env(TOP_RESULTS)/3_place.odb

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout}
report_checks -path_delay min -scenes fast -group_path_count 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
