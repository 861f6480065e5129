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
set max_insertion [setting CLOCK_MAX_INSERTION_PS 200]
set max_skew [setting CLOCK_MAX_SKEW_PS 40]
set max_slew_option [setting CLOCK_MAX_SLEW_PS ""]
set clock_name clk_core
set worst_count 10

# DESIGN
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
read_libraries $corner
read_db $database

# CLOCK SLEW LIMIT OF THE SDC
# set_max_transition hands its clock limits to this command, which is wrapped for the reading of
# the SDC so that the limit is taken as the tool parsed it. A limit on the whole design counts too.
set sdc_slew_limits {}
rename ::sta::set_slew_limit_clk ::sta::set_slew_limit_clk_sdc
proc ::sta::set_slew_limit_clk {clock rise_fall path_type min_max slew} {
  if {$path_type eq "clk" && $min_max eq "max"} {
    lappend ::sdc_slew_limits [expr {$slew * 1e12}]
  }
  ::sta::set_slew_limit_clk_sdc $clock $rise_fall $path_type $min_max $slew
}
rename ::sta::set_slew_limit_cell ::sta::set_slew_limit_cell_sdc
proc ::sta::set_slew_limit_cell {cell min_max slew} {
  if {$min_max eq "max"} {
    lappend ::sdc_slew_limits [expr {$slew * 1e12}]
  }
  ::sta::set_slew_limit_cell_sdc $cell $min_max $slew
}

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [get_clocks $clock_name]

rename ::sta::set_slew_limit_clk {}
rename ::sta::set_slew_limit_clk_sdc ::sta::set_slew_limit_clk
rename ::sta::set_slew_limit_cell {}
rename ::sta::set_slew_limit_cell_sdc ::sta::set_slew_limit_cell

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

# ARRIVALS
# The late (max) and early (min) arrival in ps of the clock's rising edge at a pin, as a rising
# transition. Empty if the clock does not reach it.
proc clock_arrival {pin side} {
  global clock_name
  set found {}
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp "^\\S+ \\S+ \\S+ $clock_name \\^ \\(clock prop" [$path tag]]} {
        continue
      }
      set time [expr {[$path arrival] * 1e12}]
      if {$found eq "" || ($side eq "max" && $time > $found) || ($side eq "min" && $time < $found)} {
        set found $time
      }
    }
    $paths finish
  }
  return $found
}

# The SDC's driver at the clock port stands for the top's last clock buffer, whose delay OpenSTA
# puts on the port's net. Insertion is counted from the clock tree's first pins on that net, so
# the driver stays in the top's share.
set port_net [get_nets [[[[ord::get_db_block] findBTerm $clock_name] getNet] getName]]
set source_late ""
set source_early ""
foreach pin [get_pins -of_objects $port_net] {
  set late [clock_arrival $pin max]
  set early [clock_arrival $pin min]
  if {$late ne "" && ($source_late eq "" || $late < $source_late)} {
    set source_late $late
    set source_early $early
  }
}
if {$source_late eq ""} {
  error "no propagated arrival of $clock_name at the pins of its port net"
}
set source_slew [expr {[get_property [sta::find_pin $clock_name] slew_max] * 1.0}]

# SINKS
# Every register clock pin, and every macro input that the clock reaches. A register file's write
# clock has timing checks only, so OpenSTA does not count it among the register clocks.
set sinks [dict create]
foreach pin [sta::all_registers -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
set macro_pins [dict create]
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    if {![$cell isBlock]} {
      continue
    }
    foreach inst [get_cells -quiet -hierarchical -filter "ref_name == [$cell getName]" *] {
      foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
          dict set sinks [get_full_name $pin] $pin
          dict set macro_pins [get_full_name $pin] 1
        }
      }
    }
  }
}

set latencies {}
set unclocked {}
set macro_sinks 0
dict for {name pin} $sinks {
  set late [clock_arrival $pin max]
  set early [clock_arrival $pin min]
  if {$late eq ""} {
    lappend unclocked $name
    continue
  }
  if {[dict exists $macro_pins $name]} {
    incr macro_sinks
  }
  lappend latencies [list [expr {$late - $source_late}] [expr {$early - $source_early}] $name]
}
if {![llength $latencies]} {
  error "$clock_name reaches no register or macro clock pin"
}
set latencies [lsort -real -index 0 $latencies]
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
# Forward from the clock pin through buffers, inverters and clock gates to the sinks. Every pin
# on the way, inputs and outputs, has its slew read.
set tree_pins [dict create]
set visited [dict create]
set pending [list $port_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $visited [get_full_name $net]]} {
    continue
  }
  dict set visited [get_full_name $net] 1
  foreach pin [get_pins -of_objects $net] {
    set name [get_full_name $pin]
    dict set tree_pins $name $pin
    if {[get_property $pin direction] ne "input" || [dict exists $sinks $name]} {
      continue
    }
    foreach output [get_pins -of_objects [$pin instance] -filter "direction == output"] {
      dict set tree_pins [get_full_name $output] $output
      foreach net [get_nets -quiet -of_objects $output] {
        if {$net ne "NULL"} {
          lappend pending $net
        }
      }
    }
  }
}

set slews [list [list $source_slew $clock_name port]]
dict for {name pin} $tree_pins {
  set slew [expr {[get_property $pin slew_max] * 1.0}]
  lappend slews [list $slew $name [get_property [$pin instance] ref_name]]
}
set slews [lsort -real -decreasing -index 0 $slews]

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
