# SESSION
# The library list sets the thread count with OpenROAD's command, which sta keeps in its own namespace.
if {[info commands set_thread_count] eq ""} {
  interp alias {} set_thread_count {} sta::set_thread_count
}
source $::env(PROJECT_ROOT)/flow/partition/libraries.tcl
if {[info exists ::env(NUM_CORES)]} {
  set_thread_count $::env(NUM_CORES)
}
suppress_msg 1212
# clk_core and clk_reg are asynchronous and have no common period, which the timer repeats at
# every report.
suppress_msg 1010
set session_start [clock seconds]

# SETTINGS
# The script that sources this file names its settings' prefix, its verdict, its title and its
# default work folder.
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc stop {reason} {
  puts "$::verdict FAIL: $reason"
  exit 1
}

set mode [setting ${prefix}_MODE ""]
set corner [setting ${prefix}_CORNER ""]
if {$mode ni {func shift}} {
  stop "${prefix}_MODE must be func or shift, not '$mode'"
}
if {$corner ni {SS FF}} {
  stop "${prefix}_CORNER must be SS or FF, not '$corner'"
}
set partition_netlist [setting ${prefix}_PARTITION_NETLIST ""]
set top_netlist [setting ${prefix}_TOP_NETLIST ""]
set partition_spef_dir [setting ${prefix}_PARTITION_SPEF_DIR ""]
set top_spef_dir [setting ${prefix}_TOP_SPEF_DIR ""]
set allow_no_parasitics [setting ${prefix}_ALLOW_NO_PARASITICS 0]
set clock_mode [setting ${prefix}_CLOCKS propagated]
set sdc [setting ${prefix}_SDC $::env(PROJECT_ROOT)/constraints/egress_repacker.$mode.sdc]
set extra_sdc [setting ${prefix}_EXTRA_SDC ""]
set work_dir [setting ${prefix}_WORK_DIR $default_work_dir]
set report_dir [setting ${prefix}_REPORT_DIR $work_dir/${mode}_$corner]
set path_count [setting ${prefix}_PATHS 10]
if {$clock_mode ni {propagated ideal}} {
  stop "${prefix}_CLOCKS must be propagated or ideal, not '$clock_mode'"
}
foreach file [list $partition_netlist $top_netlist $sdc {*}$extra_sdc] {
  if {$file eq "" || ![file isfile $file]} {
    stop "input file '$file' not found"
  }
}
file mkdir $report_dir
set failures {}

puts "$title $mode $corner"
puts "partition netlist  $partition_netlist"
puts "top netlist        $top_netlist"
puts "constraints        $sdc $extra_sdc"

# LIBRARIES
# The SRAM macros have a typical view only, which the list gives at every corner.
# The flops' libraries are read from copies whose clock gates pass their clock in shift mode
# (clock_gate_liberty.tcl), or the registers behind them would go untimed.
foreach file [shift_liberty_files $corner $work_dir/liberty] {
  read_liberty $file
}

# NETLISTS
# The partition's netlist is read last, so that its definition wins over any empty module of the
# same name in the top's netlist.
set top_module egress_repacker
set partition_module egress_partition
set partition_count 8
read_verilog $top_netlist
read_verilog $partition_netlist
sta::redirect_string_begin
set link_error [catch {link_design $top_module} link_message]
set link_output [sta::redirect_string_end]
puts -nonewline $link_output
if {$link_error} {
  stop "the netlists could not be linked: $link_message"
}

# A cell without a Liberty view becomes a black box. Tap cells connect nothing and may stay one,
# but a black box with a connected pin breaks the paths through it.
foreach {line module} [regexp -all -inline -line {module (\S+) not found} $link_output] {
  set connected 0
  foreach instance [get_cells -hierarchical -filter "ref_name == $module" *] {
    foreach pin [get_pins -of_objects $instance] {
      if {[get_nets -quiet -of_objects $pin] ne ""} {
        incr connected
      }
    }
  }
  puts "no Liberty view    $module, $connected connected pins"
  if {$connected} {
    lappend failures "$module has no Liberty view and $connected connected pins"
  }
}

set partitions {}
foreach instance [get_cells -filter "ref_name == $partition_module" *] {
  set name [get_full_name $instance]
  if {![regexp {\[(\d+)\]} $name -> index]} {
    stop "partition instance $name has no index in its name"
  }
  lappend partitions [list $index $name $instance]
}
set partitions [lsort -integer -index 0 $partitions]
if {[llength $partitions] != $partition_count} {
  stop "the top holds [llength $partitions] instances of $partition_module, not $partition_count"
}
puts "partitions         [join [lmap entry $partitions {lindex $entry 1}] {, }]"

# The level that a pin belongs to: a partition's index, or top.
proc level_of {pin_name} {
  foreach entry $::partitions {
    if {[string first "[lindex $entry 1]/" $pin_name] == 0} {
      return [lindex $entry 0]
    }
  }
  return top
}

# PARASITICS
# The top's SPEF, and the partition's SPEF once for each instance.
if {$partition_spef_dir eq "" && $top_spef_dir eq ""} {
  set parasitics none
  puts "parasitics         NONE READ. Nets have pin loads and no wire, so every figure below is an estimate."
} elseif {$partition_spef_dir eq "" || $top_spef_dir eq ""} {
  stop "SPEF folders must be given for both levels or for neither"
} else {
  set top_spef $top_spef_dir/$corner.spef
  set partition_spef $partition_spef_dir/$corner.spef
  foreach file [list $top_spef $partition_spef] {
    if {![file isfile $file]} {
      stop "SPEF '$file' not found"
    }
  }
  read_spef $top_spef
  foreach entry $partitions {
    read_spef -path [lindex $entry 1] $partition_spef
  }
  set parasitics read
  puts "parasitics         $top_spef, and $partition_spef for each partition"

  # A driver that loads nothing needs no parasitics, such as a tree's dummy load or an unused input.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set unannotated {}
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      lappend unannotated $name
      continue
    }
    set loads 0
    foreach vertex [$pin vertices] {
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        if {[[$edges next] role] eq "wire"} {
          incr loads
        }
      }
      $edges finish
    }
    if {$loads > 0} {
      lappend unannotated $name
    }
  }
  puts "unannotated        [llength $unannotated] drivers with loads"
  foreach name [lrange $unannotated 0 [expr {$path_count - 1}]] {
    puts "  $name"
  }
  if {[llength $unannotated]} {
    lappend failures "[llength $unannotated] loaded nets have no parasitics"
  }
}

# CONSTRAINTS
# The sign-off layouts are flat, so the SDC may name ports and leaf pins only. Every pin or cell
# that it looks up is checked for hierarchy while it is read, and every warning (a name that
# matches nothing) fails the check.
if {$clock_mode eq "propagated"} {
  set ::clock_tree_built 1
}
set hierarchical_names {}
foreach command {get_pins get_cells} {
  rename $command ::flat_timing_$command
  proc $command {args} [format {
    set found [::flat_timing_%1$s {*}$args]
    foreach object $found {
      if {[get_property $object is_hierarchical]} {
        lappend ::hierarchical_names [get_full_name $object]
      }
    }
    return $found
  } $command]
}
sta::redirect_string_begin
set sdc_error [catch {
  read_sdc $sdc
  foreach file $extra_sdc {
    read_sdc $file
  }
} sdc_message]
set sdc_output [sta::redirect_string_end]
foreach command {get_pins get_cells} {
  rename $command {}
  rename ::flat_timing_$command $command
}
puts -nonewline $sdc_output
if {$sdc_error} {
  stop "the constraints could not be read: $sdc_message"
}
set sdc_warnings [regexp -all -line {^Warning} $sdc_output]
if {$sdc_warnings} {
  lappend failures "$sdc_warnings warnings while the constraints were read"
}
if {[llength $hierarchical_names]} {
  puts "hierarchical names in the constraints: [llength $hierarchical_names]"
  foreach name [lrange [lsort -unique $hierarchical_names] 0 [expr {$path_count - 1}]] {
    puts "  $name"
  }
  lappend failures "the constraints name [llength $hierarchical_names] hierarchical pins or cells"
}

# The macros' typical view stands for every corner, so it takes 10% both ways, as in the
# partition's own constraints.
set typical_only [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x64}]
set_timing_derate -cell_delay -early 0.90 $typical_only
set_timing_derate -cell_delay -late 1.10 $typical_only

if {$clock_mode eq "propagated"} {
  set_propagated_clock [all_clocks]
  puts "clocks             propagated through both levels' trees"
} else {
  puts "clocks             IDEAL. The clock trees are left out, so no figure below stands for the layout."
}
