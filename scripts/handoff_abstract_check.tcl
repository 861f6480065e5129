# SESSION
# The abstract session times the top's Liberty view in a wrapper of the same ports. The flat
# session times both levels' sign-off netlists and parasitics, as flat timing does. Both read the
# top's standalone SDC of the functional mode at the corner, so that every port has the same
# budget on both sides. The table session compares what the others wrote.
if {[info commands set_thread_count] eq ""} {
  interp alias {} set_thread_count {} sta::set_thread_count
}
suppress_msg 1212
suppress_msg 1010

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "HANDOFF-ABSTRACT FAIL: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc stop {reason} {
  puts "HANDOFF-ABSTRACT FAIL: $reason"
  exit 1
}
source $::env(PROJECT_ROOT)/scripts/parasitic_annotation.tcl

set side [setting HANDOFF_ABSTRACT_SIDE]
set work_dir [setting HANDOFF_ABSTRACT_WORK]
set corners {SS TT FF}
set ports {xbar_data[0] xbar_data[2047] verdict_seq[0] credit_release_data[0] egress_data[0] egress_data[2047]
  link_ready[0] reg_wdata[0] reg_rdata[0]}
set paths [dict create \
  xbar_data[0] "crossbar input, partition 0" xbar_data[2047] "crossbar input, partition 7" \
  verdict_seq[0] "verdict input, lane 0" credit_release_data[0] "credit release output, port 0" \
  egress_data[0] "egress output, partition 0" egress_data[2047] "egress output, partition 7" \
  link_ready[0] "link input, partition 0" reg_wdata[0] "register port input" reg_rdata[0] "register port output"]
file mkdir $work_dir

proc check_files {files} {
  foreach file $files {
    if {![file isfile $file]} {
      stop "input file '$file' not found"
    }
  }
}

proc record_slacks {file} {
  set slacks [dict create]
  foreach name $::ports {
    set port [get_ports -quiet $name]
    if {$port eq ""} {
      stop "port $name not found"
    }
    foreach check {max min} {
      set slack [get_property $port slack_$check]
      if {![string is double -strict $slack] || abs($slack) > 1e20} {
        stop "port $name has no $check slack on the $::side side"
      }
      dict set slacks $name $check $slack
    }
  }
  set channel [open $file w]
  puts $channel $slacks
  close $channel
  puts "slacks of [llength $::ports] ports written to $file"
}

# ABSTRACT
if {$side eq "abstract"} {
  source $::env(PROJECT_ROOT)/flow/partition/libraries.tcl
  set corner [setting HANDOFF_ABSTRACT_CORNER]
  set view [setting HANDOFF_ABSTRACT_VIEW]
  set netlist [setting HANDOFF_ABSTRACT_TOP_NETLIST]
  set sdc [setting HANDOFF_ABSTRACT_SDC]
  check_files [list $view $netlist $sdc]
  read_libraries $corner
  read_liberty $view

  # The wrapper takes its ports from the declarations of the top's netlist.
  set declarations {}
  set channel [open $netlist]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
      lappend declarations [list $direction [string trim $range] $name]
    } elseif {[regexp {^\s*(wire|endmodule)\y} $line]} {
      break
    }
  }
  close $channel
  if {![llength $declarations]} {
    stop "no port declarations in $netlist"
  }
  set wrapper $work_dir/abstract_wrapper_$corner.v
  set channel [open $wrapper w]
  puts $channel "module abstract_wrapper ([join [lmap entry $declarations {lindex $entry 2}] {, }]);"
  foreach entry $declarations {
    puts $channel " [lindex $entry 0] [lindex $entry 1] [lindex $entry 2];"
  }
  puts $channel " egress_repacker u_block ([join [lmap entry $declarations {format .%s(%s) [lindex $entry 2] [lindex $entry 2]}] {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design abstract_wrapper

  # The standalone SDC names the top as its current design, which here is the wrapper.
  set channel [open $sdc]
  set text [regsub -all -line {^current_design .*$} [read $channel] ""]
  close $channel
  set local_sdc $work_dir/abstract_$corner.sdc
  set channel [open $local_sdc w]
  puts $channel $text
  close $channel
  read_sdc $local_sdc
  record_slacks $work_dir/abstract_$corner.slacks
  puts "HANDOFF-ABSTRACT PASS"
  exit 0
}

# FLAT
if {$side eq "flat"} {
  source $::env(PROJECT_ROOT)/flow/partition/libraries.tcl
  set corner [setting HANDOFF_ABSTRACT_CORNER]
  set top_netlist [setting HANDOFF_ABSTRACT_FLAT_TOP_NETLIST]
  set partition_netlist [setting HANDOFF_ABSTRACT_FLAT_PARTITION_NETLIST]
  set top_spef [setting HANDOFF_ABSTRACT_FLAT_TOP_SPEF_DIR]/$corner.spef
  set partition_spef [setting HANDOFF_ABSTRACT_FLAT_PARTITION_SPEF_DIR]/$corner.spef
  set sdc [setting HANDOFF_ABSTRACT_SDC]
  check_files [list $top_netlist $partition_netlist $top_spef $partition_spef $sdc]
  read_libraries $corner
  read_verilog $top_netlist
  read_verilog $partition_netlist
  link_design egress_repacker

  set partitions [get_cells -filter "ref_name == egress_partition" *]
  if {[llength $partitions] != 8} {
    stop "the top holds [llength $partitions] partitions, not 8"
  }
  read_spef $top_spef
  foreach partition $partitions {
    read_spef -path [get_full_name $partition] $partition_spef
  }

  lassign [unannotated_drivers] unannotated partial
  if {$partial > 0} {
    stop "$partial drivers are annotated in part"
  }
  if {$unannotated} {
    stop "$unannotated loaded drivers have no parasitics"
  }
  puts "parasitics $top_spef, and $partition_spef for each partition, every loaded driver annotated"

  read_sdc $sdc
  # The macros' typical view stands for every corner, as in the partition's own constraints.
  set typical_only [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x64}]
  set_timing_derate -cell_delay -early 0.90 $typical_only
  set_timing_derate -cell_delay -late 1.10 $typical_only
  set_propagated_clock [all_clocks]
  record_slacks $work_dir/flat_$corner.slacks
  puts "HANDOFF-ABSTRACT PASS"
  exit 0
}

# TABLE
# A figure on which the abstract is more than the margin more optimistic than flat timing fails,
# because the integrator would time the block by that figure.
if {$side ne "table"} {
  stop "HANDOFF_ABSTRACT_SIDE must be abstract, flat or table, not '$side'"
}
set margin [setting HANDOFF_ABSTRACT_MARGIN_PS]
set failures 0
set table {}
lappend table [format "%-32s %-6s %-5s %10s %10s %10s" path corner check abstract flat difference]
foreach corner $corners {
  foreach kind {abstract flat} {
    set file $work_dir/${kind}_$corner.slacks
    check_files [list $file]
    set channel [open $file]
    dict set slacks $kind $corner [read $channel]
    close $channel
  }
}
foreach name $ports {
  foreach check {max min} label {setup hold} {
    foreach corner $corners {
      set abstract [dict get $slacks abstract $corner $name $check]
      set flat [dict get $slacks flat $corner $name $check]
      set difference [expr {$abstract - $flat}]
      set mark ""
      if {$difference > $margin} {
        set mark "  OPTIMISTIC"
        incr failures
      }
      lappend table [format "%-32s %-6s %-5s %10.1f %10.1f %10.1f%s" [dict get $paths $name] $corner $label \
        $abstract $flat $difference $mark]
    }
  }
}
set channel [open $work_dir/table.txt w]
puts $channel [join $table "\n"]
close $channel
puts [join $table "\n"]
puts "slack in ps; difference is abstract minus flat; table in $work_dir/table.txt"
if {$failures} {
  puts "HANDOFF-ABSTRACT FAIL: $failures figures of the abstract are more than $margin ps more optimistic than flat timing"
  exit 1
}
puts "HANDOFF-ABSTRACT PASS"
