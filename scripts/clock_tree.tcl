# CLOCK SLEW LIMITS OF THE SDC
# set_max_transition hands its clock limits to these commands, which are wrapped while the SDC is
# read so that each limit is taken as the tool parsed it. Each limit is kept with its clock, and a
# limit on the whole design is kept with the clock name *.
proc record_clock_slew_limits {} {
  set ::sdc_slew_limits {}
  rename ::sta::set_slew_limit_clk ::sta::set_slew_limit_clk_sdc
  proc ::sta::set_slew_limit_clk {clock rise_fall path_type min_max slew} {
    if {$path_type eq "clk" && $min_max eq "max"} {
      lappend ::sdc_slew_limits [list [::get_name $clock] [expr {$slew * 1e12}]]
    }
    ::sta::set_slew_limit_clk_sdc $clock $rise_fall $path_type $min_max $slew
  }
  rename ::sta::set_slew_limit_cell ::sta::set_slew_limit_cell_sdc
  proc ::sta::set_slew_limit_cell {cell min_max slew} {
    if {$min_max eq "max"} {
      lappend ::sdc_slew_limits [list * [expr {$slew * 1e12}]]
    }
    ::sta::set_slew_limit_cell_sdc $cell $min_max $slew
  }
}

proc release_clock_slew_limits {} {
  rename ::sta::set_slew_limit_clk {}
  rename ::sta::set_slew_limit_clk_sdc ::sta::set_slew_limit_clk
  rename ::sta::set_slew_limit_cell {}
  rename ::sta::set_slew_limit_cell_sdc ::sta::set_slew_limit_cell
}

# ARRIVALS
# The late (max) or early (min) arrival in ps of the clock's rising edge at a pin, as a rising
# transition. Empty if the clock does not reach it.
proc clock_arrival {pin side clock_name} {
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

# The pins that a driver's net loads, through the timing graph, so that a net that crosses a
# hierarchical boundary is followed to its leaf pins.
proc net_loads {driver} {
  set loads {}
  foreach vertex [$driver vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] eq "wire"} {
        lappend loads [[$edge to] pin]
      }
    }
    $edges finish
  }
  return $loads
}

# The SDC's driver at the clock port stands for the last clock buffer ahead of it, whose delay
# OpenSTA puts on the port's net. Latencies are counted from the earliest of the clock tree's
# first pins on that net, so the driver stays out of them. Returns the late and early arrival
# there.
proc clock_source {port clock_name} {
  set source_late ""
  set source_early ""
  foreach pin [net_loads $port] {
    set late [clock_arrival $pin max $clock_name]
    set early [clock_arrival $pin min $clock_name]
    if {$late ne "" && ($source_late eq "" || $late < $source_late)} {
      set source_late $late
      set source_early $early
    }
  }
  return [list $source_late $source_early]
}

# SINKS
# Every register clock pin, and every clock input of a memory macro. A register file's write
# clock has timing checks only, so OpenSTA does not count it among the register clocks. Returns
# the sinks and the macro pins among them, both by name.
proc clock_sinks {} {
  set sinks [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
  }
  set macro_pins [dict create]
  foreach cell [get_lib_cells -quiet */*] {
    if {![get_property $cell is_memory]} {
      continue
    }
    foreach instance [get_cells -quiet -hierarchical -filter "ref_name == [get_name $cell]" *] {
      foreach pin [get_pins -of_objects $instance] {
        if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
          dict set sinks [get_full_name $pin] $pin
          dict set macro_pins [get_full_name $pin] 1
        }
      }
    }
  }
  return [list $sinks $macro_pins]
}

# Late and early latency in ps of every sink that the clock reaches, latest last, and the sinks
# that it does not reach.
proc clock_latencies {sinks clock_name source_late source_early} {
  set latencies {}
  set unclocked {}
  dict for {name pin} $sinks {
    set late [clock_arrival $pin max $clock_name]
    set early [clock_arrival $pin min $clock_name]
    if {$late eq ""} {
      lappend unclocked $name
      continue
    }
    lappend latencies [list [expr {$late - $source_late}] [expr {$early - $source_early}] $name]
  }
  return [list [lsort -real -index 0 $latencies] $unclocked]
}

# CLOCK TREE PINS
# Forward from the clock port through buffers, inverters, clock gates and muxes to the sinks.
# Every pin on the way, inputs and outputs, is taken.
proc clock_tree_pins {port sinks} {
  set tree_pins [dict create]
  set drivers [list $port]
  for {set index 0} {$index < [llength $drivers]} {incr index} {
    foreach pin [net_loads [lindex $drivers $index]] {
      set name [get_full_name $pin]
      if {[dict exists $tree_pins $name]} {
        continue
      }
      dict set tree_pins $name $pin
      if {[get_property $pin direction] ne "input" || [dict exists $sinks $name]} {
        continue
      }
      foreach output [get_pins -of_objects [$pin instance] -filter "direction == output"] {
        set output_name [get_full_name $output]
        if {![dict exists $tree_pins $output_name]} {
          dict set tree_pins $output_name $output
          lappend drivers $output
        }
      }
    }
  }
  return $tree_pins
}

# Slew in ps at the port and at every tree pin, with the pin's cell, worst first.
proc clock_tree_slews {port tree_pins} {
  set slews [list [list [expr {[get_property $port slew_max] * 1.0}] [get_full_name $port] port]]
  dict for {name pin} $tree_pins {
    set slew [expr {[get_property $pin slew_max] * 1.0}]
    lappend slews [list $slew $name [get_property [$pin instance] ref_name]]
  }
  return [lsort -real -decreasing -index 0 $slews]
}
