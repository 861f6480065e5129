# DESIGN
# Both levels' netlists, the Liberty of the corner, each level's SPEF and the top's SDC of the mode.
set prefix FLAT_TIMING
set verdict FLAT-TIMING
set title "FLAT TIMING"
set default_work_dir $::env(PROJECT_ROOT)/build/flat_timing
source $::env(PROJECT_ROOT)/scripts/flat_design.tcl

# SLACK
proc figure {value} {
  if {abs($value) > 1e20} {
    return "none"
  }
  return [format %.2f $value]
}

set setup_worst [worst_slack -max]
set setup_total [total_negative_slack -max]
set setup_count [sta::endpoint_violation_count max]
set hold_worst [worst_slack -min]
set hold_total [total_negative_slack -min]
set hold_count [sta::endpoint_violation_count min]
puts ""
puts "SLACK (ps)"
puts [format "setup  worst %9s  TNS %12s  violating endpoints %d" [figure $setup_worst] [figure $setup_total] $setup_count]
puts [format "hold   worst %9s  TNS %12s  violating endpoints %d" [figure $hold_worst] [figure $hold_total] $hold_count]
if {$setup_worst < 0} {
  lappend failures [format "setup slack %.2f ps, TNS %.2f ps, %d endpoints" $setup_worst $setup_total $setup_count]
}
if {$hold_worst < 0} {
  lappend failures [format "hold slack %.2f ps, TNS %.2f ps, %d endpoints" $hold_worst $hold_total $hold_count]
}

# WORST PATHS
puts ""
puts "WORST SETUP PATHS"
report_checks -path_delay max -group_path_count $path_count -format end
puts "WORST HOLD PATHS"
report_checks -path_delay min -group_path_count $path_count -format end
report_checks -path_delay max -group_path_count $path_count -fields {slew cap fanout input_pins} -digits 1 \
  > $report_dir/setup.rpt
report_checks -path_delay min -group_path_count $path_count -fields {slew cap fanout input_pins} -digits 1 \
  > $report_dir/hold.rpt

# CHECK SETUP
# Registers without a clock, several clocks at one register, loops and generated clocks fail the
# check. Ports without an input or output delay are listed only, because the SDC bounds the resets
# and scan pins by set_max_delay.
puts ""
puts "CHECK SETUP"
set listing [open $report_dir/check_setup.txt w]
foreach {category arguments} {
  port {1 1 0 0 0 0 0}
  failing {0 0 1 1 0 1 1}
} {
  foreach problem [sta::check_timing_cmd {*}$arguments] {
    set message [string trimright [regsub {^Warning: } [lindex $problem 0] ""] .]
    puts $message
    puts $listing $message
    foreach object [lrange $problem 1 end] {
      puts $listing "  $object"
    }
    if {$category eq "failing"} {
      lappend failures $message
    }
  }
}
close $listing

# UNCONSTRAINED ENDPOINTS
# check_setup lists endpoints that set_max_delay alone bounds, which have a slack, and misses an
# output without an output delay. Its list and every output port are taken here, and an endpoint
# counts if it is not held constant and has no setup slack. Scan inputs of unstitched flops are
# among them.
set candidates [dict create]
foreach port [get_ports -filter "direction == output" *] {
  dict set candidates [get_full_name $port] [sta::find_pin [get_full_name $port]]
}
foreach problem [sta::check_timing_cmd 0 0 0 0 1 0 0] {
  foreach name [lrange $problem 1 end] {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      set pin [sta::find_pin [string map {[ \\[ ] \\]} $name]]
    }
    dict set candidates $name $pin
  }
}
set unconstrained {}
dict for {name pin} $candidates {
  if {$pin eq "NULL" || $pin eq ""} {
    lappend unconstrained $name
    continue
  }
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    continue
  }
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    lappend unconstrained $name
  }
}
set unconstrained [lsort $unconstrained]
set listing [open $report_dir/unconstrained_endpoints.txt w]
puts $listing [join $unconstrained "\n"]
close $listing
puts "[llength $unconstrained] unconstrained endpoints, by pin"
set by_pin [dict create]
foreach name $unconstrained {
  dict incr by_pin [regsub {\[\d+\]$} [lindex [split $name /] end] {}]
}
foreach {pin count} [lsort -stride 2 -index 1 -integer -decreasing $by_pin] {
  puts [format "  %6d  %s" $count $pin]
}
if {[llength $unconstrained]} {
  lappend failures "[llength $unconstrained] unconstrained endpoints"
}

# VERDICT BUS
# The top's verdict registers are those that the verdict pins feed. In each partition the bus
# ends at the registers that the top's verdict registers feed through the feedthroughs.
puts ""
puts "VERDICT BUS"
set top_registers {}
foreach path_end [sta::find_timing_paths -from [get_ports verdict_*] -path_delay max \
    -group_path_count 1000000 -endpoint_path_count 1] {
  lappend top_registers [get_cells -of_objects [$path_end pin]]
}
set top_registers [lsort -unique $top_registers]
puts "top verdict registers  [llength $top_registers]"
if {![llength $top_registers]} {
  stop "the verdict pins feed no register"
}
set last [lindex $partitions end 0]
set bus_ends [dict create]
set bus_worst [dict create max {} min {}]
foreach side {max min} {
  foreach path_end [sta::find_timing_paths -from $top_registers -path_delay $side \
      -group_path_count 1000000 -endpoint_path_count 1] {
    set level [level_of [get_full_name [$path_end pin]]]
    if {$level eq "top"} {
      continue
    }
    if {$side eq "max"} {
      dict lappend bus_ends $level [$path_end pin]
    }
    set slack [sta::time_sta_ui [$path_end slack]]
    if {![dict exists $bus_worst $side $level] || $slack < [lindex [dict get $bus_worst $side $level] 0]} {
      dict set bus_worst $side $level [list $slack [sta::time_sta_ui [$path_end data_arrival_time]] $path_end]
    }
  }

  # Feedthrough hops along the latest path into the last partition, from the worst arrival at
  # the first pin that the path has in each partition. The path is read before the next search
  # replaces it.
  if {$side eq "max" && [dict exists $bus_worst max $last]} {
    set latest [lindex [dict get $bus_worst max $last] 2]
    set entries {}
    foreach pin [lreverse [[$latest path] pins]] {
      set level [level_of [get_full_name $pin]]
      if {$level ne "top" && ![dict exists $entries $level]} {
        set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
        dict set entries $level [list [get_full_name $pin] $arrival]
      }
    }
  }
}
if {![dict exists $bus_ends $last]} {
  lappend failures "the verdict bus reaches no register in partition $last"
  puts "the bus reaches no register in partition $last"
} else {
  set all_bus_ends [concat {*}[dict values $bus_ends]]
  puts [format "%-10s %9s %12s %12s %12s" partition registers "setup (ps)" "arrival (ps)" "hold (ps)"]
  foreach entry $partitions {
    set index [lindex $entry 0]
    set registers [expr {[dict exists $bus_ends $index] ? [llength [dict get $bus_ends $index]] : 0}]
    set setup none
    set arrival none
    set hold none
    if {[dict exists $bus_worst max $index]} {
      lassign [dict get $bus_worst max $index] setup arrival
    }
    if {[dict exists $bus_worst min $index]} {
      set hold [lindex [dict get $bus_worst min $index] 0]
    }
    puts [format "%-10s %9d %12s %12s %12s" $index $registers [figure $setup] [figure $arrival] [figure $hold]]
  }

  puts ""
  set hop_budget 75
  puts "hops along the latest path into partition $last (budget $hop_budget ps, partition and channel)"
  set previous ""
  dict for {level entry} $entries {
    lassign $entry name arrival
    set hop ""
    if {$previous ne ""} {
      set hop [format "hop %.1f ps" [expr {$arrival - $previous}]]
    }
    puts [format "  partition %s  in at %7.1f ps  %-14s %s" $level $arrival $hop $name]
    set previous $arrival
  }
  report_checks -from $top_registers -to [dict get $bus_ends $last] -path_delay max \
    -fields {slew cap fanout input_pins} -digits 1 > $report_dir/verdict_setup.rpt
  set channel [open $report_dir/verdict_setup.rpt]
  puts [read $channel]
  close $channel
  report_checks -from $top_registers -to $all_bus_ends -path_delay min \
    -fields {slew cap fanout input_pins} -digits 1 > $report_dir/verdict_hold.rpt
}

# BOUNDARY PATHS
# Paths through any partition pin but the clock, sorted by where they start and end.
puts ""
puts "PATHS ACROSS A PARTITION BOUNDARY"
set boundary_pins {}
foreach entry $partitions {
  foreach pin [get_pins -of_objects [lindex $entry 2]] {
    if {[get_property $pin name] ne "clk_core"} {
      lappend boundary_pins $pin
    }
  }
}
puts "partition pins  [llength $boundary_pins]"
foreach side {max min} check {setup hold} {
  set classes [dict create]
  set crossing {}
  foreach path_end [sta::find_timing_paths -through $boundary_pins -path_delay $side \
      -group_path_count 1000000 -endpoint_path_count 1] {
    set from [level_of [get_full_name [get_property $path_end startpoint]]]
    set to [level_of [get_full_name [$path_end pin]]]
    if {$from eq "top" && $to eq "top"} {
      set class "top to top"
    } elseif {$from eq "top"} {
      set class "top to partition"
    } elseif {$to eq "top"} {
      set class "partition to top"
    } elseif {$from == $to} {
      set class "partition to itself"
    } else {
      set class "partition to partition"
    }
    set slack [sta::time_sta_ui [$path_end slack]]
    dict lappend classes $class $slack
    lappend crossing [list $slack [get_full_name [get_property $path_end startpoint]] [get_full_name [$path_end pin]]]
  }
  puts "$check"
  dict for {class slacks} $classes {
    puts [format "  %-24s %7d paths  worst %8.1f ps" $class [llength $slacks] [tcl::mathfunc::min {*}$slacks]]
  }
  foreach path [lrange [lsort -real -index 0 $crossing] 0 [expr {$path_count - 1}]] {
    puts [format "  %8.1f  %s -> %s" {*}$path]
  }
}

# SCAN ENABLE
# The scan enable settles within the shift cycle less its input delay and the worst slack from the
# pin, which counts the tree, the clock arrival and the setup of the flop or clock gate at the end.
if {$mode eq "shift"} {
  puts ""
  puts "SCAN ENABLE"
  set scan_enable [get_ports scan_en]
  set scan_paths [sta::find_timing_paths -from $scan_enable -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {![llength $scan_paths]} {
    lappend failures "scan_en starts no timed path in shift mode"
  } else {
    set scan_path [lindex $scan_paths 0]
    set scan_slack [sta::time_sta_ui [$scan_path slack]]
    set scan_arrival [sta::time_sta_ui [$scan_path data_arrival_time]]
    set scan_required [sta::time_sta_ui [$scan_path data_required_time]]
    puts [format "worst setup slack from scan_en %.1f ps (arrival %.1f ps, required %.1f ps), at %s" \
      $scan_slack $scan_arrival $scan_required [get_full_name [$scan_path pin]]]
    report_checks -from $scan_enable -path_delay max -fields {slew cap fanout} -digits 1 > $report_dir/scan_enable.rpt
    report_checks -from $scan_enable -path_delay min -format end -group_path_count $path_count
  }
}

# VERDICT
set elapsed [expr {[clock seconds] - $session_start}]
puts ""
puts "run time $elapsed s"
puts "reports in $report_dir"
if {$parasitics eq "none" && !$allow_no_parasitics} {
  lappend failures "no parasitics were read (FLAT_TIMING_ALLOW_NO_PARASITICS=1 accepts that for development)"
}
if {$clock_mode ne "propagated"} {
  lappend failures "clocks are ideal, which serves development only"
}
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $mode $corner: $failure"
  }
  puts "FLAT-TIMING FAIL"
  exit 1
}
if {$parasitics eq "none"} {
  puts "no parasitics were read, and the pass was asked for without them"
}
puts "FLAT-TIMING PASS"
