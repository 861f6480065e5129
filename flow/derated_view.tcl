# DERATED TIMING VIEWS
# write_timing_model leaves out the SDC's timing derates (5% early and late, 10% on the SRAM models),
# so a view's setup and hold arcs hold the paths inside the level underated, and a level above, which
# derates the view's delay arcs but not its constraint arcs, timed them too optimistically: the top's
# view read up to 42.0 ps more setup slack than flat timing of both levels (release 1.0), and flat
# hold at FF on crossbar data into the partitions read 13 ps worse than the top's own sign-off on the
# partition's views (closure run 1).
#
# For every input, the session times the level twice, with the SDC's derates and without, and takes
# the latest arrival that meets setup and the earliest that meets hold at the port, each edge apart.
# The difference is what the derates add inside the level, and is added to the setup and hold arcs'
# values after write_timing_model. Delay arcs are left as written: the level above derates them
# itself. For the measurement every input arrives at 0 ps on its clock's ideal edge, so that its
# slack is its required time and no reference register's derate enters it, and the outputs carry no
# delay, so that an input's required times are its registers', not those of a feedthrough hop.
# Returns a dict of port name -> {setup_rise setup_fall hold_rise hold_fall}, the inputs' slacks in
# ps, with an empty value where the port has no path of that kind.
proc port_required_times {} {
  set times [dict create]
  foreach port [all_inputs -no_clocks] {
    set row {}
    foreach {check edge} {max rise max fall min rise min fall} {
      set slack [get_property $port slack_${check}_$edge]
      if {[string is double -strict $slack] && abs($slack) < 1e20} {
        lappend row $slack
      } else {
        lappend row {}
      }
    }
    dict set times [get_full_name $port] $row
  }
  return $times
}

# Times the level with its derates as the SDC set them and without, and returns a dict of port name
# -> {setup_rise setup_fall hold_rise hold_fall}, the ps that the derates add to each arc. The inputs'
# delays and the SDC's derates are changed in the session, so it comes after write_timing_model.
# Each input arrives on the clock that the list of clocks and ports gives it.
proc derate_additions {clocks_and_ports} {
  foreach {clock ports} $clocks_and_ports {
    set_input_delay 0 -clock $clock $ports
  }
  # An output delay with a reference pin is not removed by unset_output_delay (tried), so the paths
  # to the outputs are false while the derates are measured.
  set_false_path -to [all_outputs]
  set derated [port_required_times]
  unset_timing_derate
  set underated [port_required_times]
  unset_path_exceptions -to [all_outputs]
  set additions [dict create]
  set count 0
  dict for {port row} $derated {
    set plain [dict get $underated $port]
    set added {}
    foreach derated_time $row underated_time $plain {
      if {$derated_time eq "" || $underated_time eq ""} {
        if {$derated_time ne $underated_time} {
          error "input $port has a path with derates and none without, or the reverse"
        }
        lappend added {}
        continue
      }
      # With every input at 0 ps, a setup slack is the latest arrival that meets setup, and a hold
      # slack the negative of the earliest that meets hold, so the derates' addition to either arc
      # is the slack that they take away.
      set value [expr {$underated_time - $derated_time}]
      lappend added $value
      incr count
    }
    dict set additions $port $added
  }
  puts "derates measured on $count input arcs"
  return $additions
}

# Adds the derates' share to the setup and hold arcs of a view that write_timing_model wrote, in
# place. Every constrained input of the view must have a measured addition, and every value patched
# is reported in a table beside the view.
proc add_derates_to_view {lib additions table} {
  set file [open $lib]
  set lines [split [read $file] "\n"]
  close $file
  set pin ""
  set kind ""
  set edge ""
  set patched 0
  set largest 0.0
  set out {}
  set rows {}
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name]} {
      set pin $name
      set kind ""
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
      set kind [expr {$type eq "setup_rising" ? "setup" : $type eq "hold_rising" ? "hold" : ""}]
      if {$kind eq "" && [string match *_falling $type]} {
        error "$lib: $pin has a $type arc, which the derates' addition does not cover"
      }
    } elseif {[regexp {^\s*(rise|fall)_constraint} $line -> edge]} {
    } elseif {$kind ne "" && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head numbers tail]} {
      if {![dict exists $additions $pin]} {
        error "$lib: input $pin has a $kind arc but no measured derate"
      }
      set index [expr {($kind eq "setup" ? 0 : 2) + ($edge eq "rise" ? 0 : 1)}]
      set added [lindex [dict get $additions $pin] $index]
      if {$added eq ""} {
        error "$lib: input $pin has a $kind arc on its $edge edge but no path was timed there"
      }
      set values {}
      foreach number [split $numbers ,] {
        lappend values [format %.5f [expr {[string trim $number] + $added}]]
      }
      set line "$head[join $values {, }]$tail"
      lappend rows [format "%-40s %-5s %-4s %8.2f" $pin $kind $edge $added]
      set largest [expr {max($largest, $added)}]
      incr patched
    }
    lappend out $line
  }
  if {$patched == 0} {
    error "$lib: no setup or hold arc found to add the derates to"
  }
  set file [open $lib w]
  puts -nonewline $file [join $out "\n"]
  close $file
  set file [open $table w]
  puts $file "# ps added to each setup and hold arc of [file tail $lib] for the SDC's derates (flow/derated_view.tcl)"
  puts $file [join $rows "\n"]
  close $file
  puts [format "derates added to %d setup and hold values of %s, at most %.2f ps" $patched [file tail $lib] $largest]
}
