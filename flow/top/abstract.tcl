# One corner a session, because with several corners loaded every view takes the slow corner's
# clock-to-output.
set corner $::env(ABSTRACT_CORNER)
set views $::env(ABSTRACT_VIEWS)
file mkdir $views

source $::env(TOP_PLATFORM)/liberty_suppressions.tcl
set libraries $::env(TOP_PLATFORM)/lib/NLDM
foreach flavour {LVT RVT SLVT} {
  foreach file [list AO_${flavour}_${corner}_nldm_211120.lib.gz INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
                  OA_${flavour}_${corner}_nldm_211120.lib.gz SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz \
                  SEQ_${flavour}_${corner}_nldm_220123.lib] {
    read_liberty $libraries/asap7sc7p5t_$file
  }
}
read_liberty $::env(TOP_PARTITION_VIEWS)/egress_partition_$corner.lib
read_db $::env(ABSTRACT_SOURCE)

# LEF ABSTRACT
# The obstructions that write_abstract_lef gives end at the last shape, 1.107 um short of the east
# edge, so they are widened to the whole outline, which chip integration takes as the block's.
if {$corner eq "SS"} {
  set lef $views/egress_repacker.lef
  write_abstract_lef -bloat_occupied_layers $lef
  set die [[ord::get_db_block] getDieArea]
  set width [ord::dbu_to_microns [$die xMax]]
  set height [ord::dbu_to_microns [$die yMax]]
  set file [open $lef]
  set text [read $file]
  close $file
  set start [string first "\n  OBS" $text]
  set obstructions [string range $text $start end]
  set widened [regsub -all {RECT\s+0 0 [0-9.]+ [0-9.]+ ;} $obstructions "RECT  0 0 $width $height ;" obstructions]
  if {$start < 0 || $widened == 0} {
    error "$lef has no obstruction over the whole block to widen"
  }
  set file [open $lef w]
  puts -nonewline $file [string range $text 0 [expr {$start - 1}]]$obstructions
  close $file
  puts "LEF obstructions widened to the outline on $widened layers"
}

# TIMING VIEW
# The constraints are read without their driving cells, and the scan enable and scan mode are
# left free, so that the view holds the arcs of both modes. The partitions' parasitics are inside
# their views.
# The top's SDC sets its drivers unconditionally, so the command is made a no-op while it is read.
set ::clock_tree_built 1
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(TOP_SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
unset_case_analysis [get_ports {scan_en scan_mode}]
# The extraction annotated in the session gives the timer a fraction of the wire capacitance that
# its SPEF holds, so the SPEF is written and read back.
extract_parasitics -ext_model_file $::env(TOP_PLATFORM)/rcx_patterns.rules
write_spef $views/egress_repacker_$corner.spef
read_spef $views/egress_repacker_$corner.spef

write_timing_model -library_name egress_repacker_$corner -cell_name egress_repacker \
  $views/egress_repacker_$corner.lib

# DERATES (flow/derated_view.tcl)
# Measured once the view is written, since the measurement changes the ports' delays. The register
# port's inputs arrive on clk_reg, the others on clk_core; scan_en and scan_mode, which have arcs to
# both clocks, take clk_core's addition on both. The partitions' views carry their own share.
source $::env(PROJECT_ROOT)/flow/derated_view.tcl
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_names [lmap port $register_inputs {get_full_name $port}]
set core_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni $register_names} {
    lappend core_inputs $port
  }
}
add_derates_to_view $views/egress_repacker_$corner.lib \
  [derate_additions [list clk_reg $register_inputs clk_core $core_inputs]] $views/egress_repacker_$corner.derates
