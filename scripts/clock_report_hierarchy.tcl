# DESIGN
# Both levels' netlists, the Liberty of the corner, each level's SPEF and the top's SDC of the mode,
# loaded as for flat timing. The SDC's clock slew limits are recorded while it is read.
set prefix CLOCK_HIERARCHY
set verdict CLOCK-HIERARCHY
set title "CLOCK HIERARCHY"
set default_work_dir $::env(PROJECT_ROOT)/build/clock_hierarchy
source $::env(PROJECT_ROOT)/scripts/clock_tree.tcl
record_clock_slew_limits
source $::env(PROJECT_ROOT)/scripts/flat_design.tcl
release_clock_slew_limits
if {$clock_mode ne "propagated"} {
  stop "the clock trees can only be measured with propagated clocks"
}

# LIMITS
# The specification's insertion and skew through the hierarchy. A lower limit may be given to see
# the check fail, never a higher one.
set clock_name clk_core
set limits [dict create]
foreach {name default} {MAX_INSERTION_PS 600 MAX_SKEW_PS 100} {
  set value [setting ${prefix}_$name $default]
  if {![string is double -strict $value] || $value > $default} {
    stop "${prefix}_$name must be a number of at most $default, not '$value'"
  }
  dict set limits $name $value
}
set max_insertion [dict get $limits MAX_INSERTION_PS]
set max_skew [dict get $limits MAX_SKEW_PS]
set max_slew_option [setting ${prefix}_MAX_SLEW_PS ""]
if {$max_slew_option ne "" && ![string is double -strict $max_slew_option]} {
  stop "${prefix}_MAX_SLEW_PS must be a number, not '$max_slew_option'"
}

# Arrivals are found on demand, so one timing update comes first.
sta::worst_slack_cmd max

# SOURCE
# The SDC's driver at clk_core stands for the last buffer of the switch's clock spine, so it is
# left out of every latency, as the partition's own report leaves out the top's.
set port [sta::find_pin $clock_name]
lassign [clock_source $port $clock_name] source_late source_early
if {$source_late eq ""} {
  stop "no propagated arrival of $clock_name at the pins of its port net"
}
set port_late [clock_arrival $port max $clock_name]
if {$port_late eq ""} {
  set port_late 0.0
}
set source_slew [expr {[get_property $port slew_max] * 1.0}]

# SINKS
# Latencies are late arrivals, as in the partition's own report, so skew is the latest minus the
# earliest late latency. The early latency is listed beside it. A sink that clk_core does not
# reach must be on another clock.
lassign [clock_sinks] sinks macro_pins
lassign [clock_latencies $sinks $clock_name $source_late $source_early] latencies unreached
set other_clocks [lsearch -all -inline -not -exact [lmap clock [all_clocks] {get_name $clock}] $clock_name]
set unclocked {}
set other_domain 0
foreach name $unreached {
  set reached 0
  foreach clock $other_clocks {
    if {[clock_arrival [dict get $sinks $name] max $clock] ne ""} {
      set reached 1
      break
    }
  }
  if {$reached} {
    incr other_domain
  } else {
    lappend unclocked $name
  }
}
if {![llength $latencies]} {
  stop "$clock_name reaches no register or macro clock pin"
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

# Sinks, macro clock pins and late latencies by level
set levels [concat top [lmap entry $partitions {lindex $entry 0}]]
set by_level [dict create]
foreach level $levels {
  dict set by_level $level [list 0 0 "" ""]
}
foreach sink $latencies {
  lassign $sink late early name
  set level [level_of $name]
  lassign [dict get $by_level $level] count macros first last
  incr count
  if {[dict exists $macro_pins $name]} {
    incr macros
  }
  if {$first eq "" || $late < $first} {
    set first $late
  }
  if {$last eq "" || $late > $last} {
    set last $late
  }
  dict set by_level $level [list $count $macros $first $last]
}

set listing [open $report_dir/latencies.txt w]
puts $listing "# late (ps)  early (ps)  level  pin"
foreach sink [lreverse $latencies] {
  lassign $sink late early name
  puts $listing [format "%9.1f %11.1f  %-5s  %s" $late $early [level_of $name] $name]
}
close $listing

# CLOCK TREE SLEW
# Every clock of the mode is followed from its port through both levels. Each SDC limit binds its
# own clock, and a limit on the whole design binds all of them.
set trees {}
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set clock_port [sta::find_pin [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]]
  set slews [clock_tree_slews $clock_port [clock_tree_pins $clock_port $sinks]]
  set slew_limits {}
  foreach limit $sdc_slew_limits {
    if {[lindex $limit 0] in [list * $clock]} {
      lappend slew_limits [lindex $limit 1]
    }
  }
  if {$max_slew_option ne ""} {
    lappend slew_limits $max_slew_option
  }
  set max_slew ""
  if {[llength $slew_limits]} {
    set max_slew [tcl::mathfunc::min {*}$slew_limits]
  }
  lappend trees [list $clock $slews $max_slew]

  set listing [open $report_dir/clock_slew_$clock.txt w]
  puts $listing "# slew (ps)  pin (cell)"
  foreach entry $slews {
    puts $listing [format "%9.1f  %s (%s)" {*}$entry]
  }
  close $listing
}

# REPORT
puts ""
puts "CLOCK REPORT $clock_name THROUGH BOTH LEVELS"
puts [format "source       %.1f ps late, %.1f ps early at the nearest pin of the port net, taken off every latency" \
  $source_late $source_early]
puts [format "port driver  %.1f ps late, with its wire to that pin" [expr {$source_late - $port_late}]]
puts [format "pin slew     %.1f ps at the %s pin" $source_slew $clock_name]
puts ""
puts [format "%-12s %7s %11s %14s %12s" level sinks "macro pins" "earliest (ps)" "latest (ps)"]
set total_macros 0
foreach level $levels {
  lassign [dict get $by_level $level] count macros first last
  incr total_macros $macros
  set label [expr {$level eq "top" ? "top" : "partition $level"}]
  if {$count} {
    puts [format "%-12s %7d %11d %14.1f %12.1f" $label $count $macros $first $last]
  } else {
    puts [format "%-12s %7d %11d %14s %12s" $label 0 0 none none]
  }
}
puts [format "%-12s %7d %11d %14.1f %12.1f" all [llength $latencies] $total_macros [lindex $earliest 0] $insertion]
puts "sinks on other clocks: $other_domain"
puts ""
puts [format "insertion    %.1f ps (limit %s ps)" $insertion $max_insertion]
puts [format "earliest     %.1f ps" [lindex $earliest 0]]
puts [format "mean         %.1f ps" $mean]
puts [format "skew         %.1f ps, latest minus earliest late latency (limit %s ps)" $skew $max_skew]
puts ""
puts "latest sinks (late latency, early latency, pin)"
foreach sink [lrange [lreverse $latencies] 0 [expr {$path_count - 1}]] {
  puts [format "  %7.1f %7.1f  %s" {*}$sink]
}
puts "earliest sinks"
foreach sink [lrange $latencies 0 [expr {$path_count - 1}]] {
  puts [format "  %7.1f %7.1f  %s" {*}$sink]
}

foreach tree $trees {
  lassign $tree clock slews max_slew
  puts ""
  puts "clock slew of $clock at [llength $slews] tree pins (the clock pin, buffers, gates, muxes and clock pins)"
  foreach entry [lrange $slews 0 [expr {$path_count - 1}]] {
    puts [format "  %7.1f  %s (%s)" {*}$entry]
  }
  if {$max_slew eq ""} {
    puts [format "worst clock slew of %s %.1f ps, and the SDC sets no clock slew limit" $clock [lindex $slews 0 0]]
    continue
  }
  set over {}
  foreach entry $slews {
    if {[lindex $entry 0] > $max_slew} {
      lappend over $entry
    }
  }
  puts [format "worst clock slew of %s %.1f ps (limit %.1f ps), %d pins over" \
    $clock [lindex $slews 0 0] $max_slew [llength $over]]
  if {[llength $over]} {
    lappend failures [format "%d clock tree pins of %s over the %.1f ps clock slew limit" \
      [llength $over] $clock $max_slew]
  }
}

# VERDICT
if {[llength $unclocked]} {
  puts ""
  puts "sinks without a clock arrival: [llength $unclocked]"
  foreach name [lrange $unclocked 0 [expr {$path_count - 1}]] {
    puts "  $name"
  }
  lappend failures "[llength $unclocked] sinks without a clock arrival"
}
foreach level $levels {
  if {[lindex [dict get $by_level $level] 0] == 0} {
    lappend failures "$clock_name reaches no sink of level $level"
  }
}
if {$insertion > $max_insertion} {
  lappend failures [format "insertion %.1f ps over %s ps" $insertion $max_insertion]
}
if {$skew > $max_skew} {
  lappend failures [format "skew %.1f ps over %s ps" $skew $max_skew]
}
if {$parasitics eq "none" && !$allow_no_parasitics} {
  lappend failures "no parasitics were read (${prefix}_ALLOW_NO_PARASITICS=1 accepts that for development)"
}
set elapsed [expr {[clock seconds] - $session_start}]
puts ""
puts "run time $elapsed s"
puts "reports in $report_dir"
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $mode $corner: $failure"
  }
  puts "CLOCK-HIERARCHY FAIL"
  exit 1
}
if {$parasitics eq "none"} {
  puts "no parasitics were read, and the pass was asked for without them"
}
puts "CLOCK-HIERARCHY PASS"
