source $::env(PROJECT_ROOT)/flow/partition/libraries.tcl
if {[info exists ::env(NUM_CORES)]} {
  set_thread_count $::env(NUM_CORES)
}

# SETTINGS
# One corner a session. The limits are the partition's shares of the specification's 600 ps of
# insertion and 100 ps of skew through the hierarchy (Egress repacker plan, Clocking). A lower
# limit may be given to see the check fail.
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set corner [setting CLOCK_REPORT_CORNER ""]
if {$corner ni {SS TT FF}} {
  error "CLOCK_REPORT_CORNER must be SS, TT or FF, not '$corner'"
}
set database [setting CLOCK_REPORT_DB $::env(PARTITION_DIR)/cts.odb]
set sdc [setting CLOCK_REPORT_SDC $::env(PROJECT_ROOT)/constraints/egress_partition.func.sdc]
set spef [setting CLOCK_REPORT_SPEF ""]
set max_insertion [setting CLOCK_MAX_INSERTION_PS 260]
set max_skew [setting CLOCK_MAX_SKEW_PS 60]
set max_slew_option [setting CLOCK_MAX_SLEW_PS ""]
set clock_name clk_core
set worst_count 10

# DESIGN
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
read_libraries $corner
read_db $database

# CLOCK SLEW LIMIT OF THE SDC
# A limit on a clock's path or on the whole design counts.
source $::env(PROJECT_ROOT)/scripts/clock_tree.tcl
record_clock_slew_limits
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [get_clocks $clock_name]
release_clock_slew_limits
set sdc_slew_limits [lmap limit $sdc_slew_limits {lindex $limit 1}]

# PARASITICS
if {$spef ne ""} {
  read_spef $spef
  set parasitics "extracted ($spef)"
} else {
  set_parasitic_estimates
  estimate_parasitics -placement
  set parasitics "placement estimates, clock wires as M5"
}
# Arrivals are found on demand, so one timing update comes first.
sta::worst_slack_cmd max

# SOURCE
# The port driver of the SDC stands for the top's last clock buffer, so it stays in the top's share.
set port [sta::find_pin $clock_name]
lassign [clock_source $port $clock_name] source_late source_early
if {$source_late eq ""} {
  error "no propagated arrival of $clock_name at the pins of its port net"
}
set source_slew [expr {[get_property $port slew_max] * 1.0}]

# SINKS
lassign [clock_sinks] sinks macro_pins
lassign [clock_latencies $sinks $clock_name $source_late $source_early] latencies unclocked
set macro_sinks 0
foreach sink $latencies {
  if {[dict exists $macro_pins [lindex $sink 2]]} {
    incr macro_sinks
  }
}
if {![llength $latencies]} {
  error "$clock_name reaches no register or macro clock pin"
}
set earliest [lindex $latencies 0]
set latest [lindex $latencies end]
set insertion [lindex $latest 0]
set skew [expr {$insertion - [lindex $earliest 0]}]
set mean 0.0
foreach sink $latencies {
  set mean [expr {$mean + [lindex $sink 0]}]
}
set mean [expr {$mean / [llength $latencies]}]

# CLOCK TREE PINS
set slews [clock_tree_slews $port [clock_tree_pins $port $sinks]]

set slew_limits $sdc_slew_limits
if {$max_slew_option ne ""} {
  lappend slew_limits $max_slew_option
}
set max_slew ""
if {[llength $slew_limits]} {
  set max_slew [tcl::mathfunc::min {*}$slew_limits]
}

# REPORT
set failures {}
puts ""
puts "CLOCK REPORT $clock_name"
puts "database     $database"
puts "corner       $corner"
puts "parasitics   $parasitics"
puts [format "sinks        %d (%d macro clock pins)" [llength $latencies] $macro_sinks]
puts [format "source       %.1f ps late, %.1f ps early after the port driver, taken off every latency" \
  $source_late $source_early]
puts [format "pin slew     %.1f ps at the %s pin" $source_slew $clock_name]
puts ""
puts [format "insertion    %.1f ps (limit %s ps)" $insertion $max_insertion]
puts [format "earliest     %.1f ps" [lindex $earliest 0]]
puts [format "mean         %.1f ps" $mean]
puts [format "skew         %.1f ps (limit %s ps)" $skew $max_skew]
puts ""
puts "latest sinks (late latency, early latency, pin)"
foreach sink [lrange [lreverse $latencies] 0 [expr {$worst_count - 1}]] {
  puts [format "  %7.1f %7.1f  %s" {*}$sink]
}
puts "earliest sinks"
foreach sink [lrange $latencies 0 [expr {$worst_count - 1}]] {
  puts [format "  %7.1f %7.1f  %s" {*}$sink]
}
puts ""
puts "clock slew at [llength $slews] tree pins (the clock pin, buffers, gates and clock pins)"
foreach entry [lrange $slews 0 [expr {$worst_count - 1}]] {
  puts [format "  %7.1f  %s (%s)" {*}$entry]
}
if {$max_slew eq ""} {
  puts [format "worst clock slew %.1f ps, and the SDC sets no clock slew limit" [lindex $slews 0 0]]
} else {
  set over {}
  foreach entry $slews {
    if {[lindex $entry 0] > $max_slew} {
      lappend over $entry
    }
  }
  puts [format "worst clock slew %.1f ps (limit %.1f ps), %d pins over" [lindex $slews 0 0] $max_slew [llength $over]]
  if {[llength $over]} {
    lappend failures [format "%d clock tree pins over the %.1f ps slew limit" [llength $over] $max_slew]
  }
}

# VERDICT
if {[llength $unclocked]} {
  puts "sinks without a $clock_name arrival: [llength $unclocked]"
  foreach name [lrange $unclocked 0 [expr {$worst_count - 1}]] {
    puts "  $name"
  }
  lappend failures "[llength $unclocked] sinks without a clock arrival"
}
if {$insertion > $max_insertion} {
  lappend failures [format "insertion %.1f ps over %s ps" $insertion $max_insertion]
}
if {$skew > $max_skew} {
  lappend failures [format "skew %.1f ps over %s ps" $skew $max_skew]
}
puts ""
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $corner: $failure"
  }
  puts "CLOCK REPORT FAIL"
  exit 1
}
puts "CLOCK REPORT PASS"
