# LIBRARIES AND DATABASE
# One corner a session. The top reads the partition's timing view of the same corner.
source $::env(PROJECT_ROOT)/flow/partition/libraries.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(PROJECT_ROOT)/scripts/parasitic_annotation.tcl
suppress_msg 1010

proc stop {reason} {
  puts "$::verdict FAIL: $reason"
  exit 1
}

set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
if {$level ni {egress_partition egress_repacker}} {
  stop "HANDOFF_LEVEL must be egress_partition or egress_repacker, not '$level'"
}
if {$corner ni {SS TT FF}} {
  stop "HANDOFF_CORNER must be SS, TT or FF, not '$corner'"
}
if {$mode ni {func shift}} {
  stop "HANDOFF_MODE must be func or shift, not '$mode'"
}
set inputs [list $::env(HANDOFF_DB) $::env(HANDOFF_SPEF)]
if {$level eq "egress_repacker"} {
  lappend inputs $::env(HANDOFF_PARTITION_LIB)
}
foreach file $inputs {
  if {![file isfile $file]} {
    stop "input file '$file' not found"
  }
}

# The flops' libraries are read from copies whose clock gates pass their clock in shift mode
# (clock_gate_liberty.tcl), as in flat timing, or the registers behind them would go untimed.
if {[catch {shift_liberty_files $corner $::env(HANDOFF_WORK)/liberty} files]} {
  stop $files
}
foreach file $files {
  read_liberty $file
}
if {$level eq "egress_repacker"} {
  read_liberty $::env(HANDOFF_PARTITION_LIB)
}
read_db $::env(HANDOFF_DB)
if {[[ord::get_db_block] getName] ne $level} {
  stop "$::env(HANDOFF_DB) holds [[ord::get_db_block] getName], not $level"
}

# PARASITICS
# Sign-off's SPEF of the corner, with every loaded driver annotated in full.
read_spef $::env(HANDOFF_SPEF)
lassign [unannotated_drivers] unannotated partial
if {$partial > 0} {
  stop "$partial drivers are annotated in part by $::env(HANDOFF_SPEF)"
}
if {$unannotated} {
  stop "$unannotated loaded drivers have no parasitics in $::env(HANDOFF_SPEF)"
}
puts "parasitics  $::env(HANDOFF_SPEF), every loaded driver annotated"

# PORT PATHS
# Input and output of every interface, at both ends of the top's port buses, with the worst setup
# and hold slack of the paths through each port.
set ports [dict get {
  egress_partition {xbar_data[0] xbar_data[255] xbar_ready[0] verdict_in_seq[0] verdict_out_seq[319]
    release_valid cfg_in_data[0] cfg_out_data[0] rst link_ready egress_data[0] scan_in[0] scan_out[1]}
  egress_repacker {xbar_data[0] xbar_data[2047] xbar_ready[0] verdict_seq[0] credit_release_data[0]
    credit_release_hdr[383] link_ready[0] egress_data[0] egress_data[2047] reg_wdata[0] reg_rdata[0]
    scan_in[0] scan_in[2] scan_out[2]}
} $level]

proc port_slacks {ports} {
  set slacks [dict create]
  foreach name $ports {
    set port [get_ports -quiet $name]
    if {$port eq ""} {
      stop "port $name not found"
    }
    # A side that the mode leaves untimed, such as the hold of a scan pin in functional mode, has
    # no figure, but a port without either is no port path.
    set timed 0
    foreach side {max min} {
      set slack [get_property $port slack_$side]
      if {![string is double -strict $slack] || abs($slack) > 1e20} {
        set slack none
      } else {
        incr timed
      }
      dict set slacks $name $side $slack
    }
    if {!$timed} {
      stop "port $name has no setup or hold slack"
    }
  }
  return $slacks
}

proc design_slacks {} {
  return [dict create \
    setup_worst [worst_slack -max] setup_total [total_negative_slack -max] \
    setup_count [sta::endpoint_violation_count max] \
    hold_worst [worst_slack -min] hold_total [total_negative_slack -min] \
    hold_count [sta::endpoint_violation_count min]]
}
