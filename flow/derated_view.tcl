# DERATED TIMING VIEWS
# write_timing_model leaves out the SDC's timing derates (5% early and late, 10% on the SRAM models),
# so a view's setup and hold arcs hold the paths inside the level underated, and a level above, which
# derates the view's delay arcs but not its constraint arcs, timed them too optimistically: the top's
# view read up to 42.0 ps more setup slack than flat timing of both levels (release 1.0), and flat
# hold at FF on crossbar data into the partitions read 13 ps worse than the top's own sign-off on the
# partition's views (closure run 1).
#
# INPUT SLEW
# write_timing_model also writes each setup and hold arc as one value, timed with the input arriving
# with no transition time, while the level above drives the input with a slew (10 to 40 ps at SS on
# most of the partition's inputs, up to 370 ps on a few, in closure run 4's top). The first cell
# behind the input is slower with a slower edge: behind xbar_class[1] the partition alone reads
# 313.7 ps to the register at 0 ps and 322.0 ps at 25 ps, and flat timing read the class inputs'
# setup 8.6 ps worse than the view (closure run 4). Each arc is therefore written as a table over
# the input's own transition (constrained_pin_transition), one column for each slew below.
#
# For every input, the session times the level at each slew with the SDC's derates, and once without
# them at 0 ps, and takes the latest arrival that meets setup and the earliest that meets hold at the
# port, each edge apart. The difference at each slew is added to the setup and hold arcs' values
# after write_timing_model. Delay arcs are left as written: the level above derates them itself. For
# the measurement every input arrives at 0 ps on its clock's ideal edge, so that its slack is its
# required time and no reference register's derate enters it, and the outputs carry no delay, so
# that an input's required times are its registers', not those of a feedthrough hop.
set ::view_input_slews {0 20 40 80 160 320}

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

# Times the level at each of the view's input slews with its derates as the SDC set them, and at
# 0 ps without them, and returns a dict of port name -> {setup_rise setup_fall hold_rise hold_fall},
# each a list of the ps that the derates and the slew add to that arc, one for each slew. The inputs'
# delays and transitions and the SDC's derates are changed in the session, so it comes after
# write_timing_model. Each input arrives on the clock that the list of clocks and ports gives it.
proc derate_additions {clocks_and_ports} {
  set inputs {}
  foreach {clock ports} $clocks_and_ports {
    set_input_delay 0 -clock $clock $ports
    lappend inputs {*}$ports
  }
  # An output delay with a reference pin is not removed by unset_output_delay (tried), so the paths
  # to the outputs are false while the derates are measured.
  set_false_path -to [all_outputs]
  set derated {}
  foreach slew $::view_input_slews {
    set_input_transition $slew $inputs
    lappend derated [port_required_times]
  }
  set_input_transition 0 $inputs
  unset_timing_derate
  set underated [port_required_times]
  unset_path_exceptions -to [all_outputs]
  set additions [dict create]
  set count 0
  dict for {port plain} $underated {
    set added {}
    foreach underated_time $plain index {0 1 2 3} {
      # A port is measured where it has a path at every slew and without the derates. The top's
      # reg_addr[0], which reaches no register, read a slack of 0 ps at a 0 ps slew and none at the
      # others (closure run 5); such a port gets no addition, and add_derates_to_view stops if
      # the view holds an arc for it.
      set column {}
      foreach times $derated {
        set derated_time [lindex [dict get $times $port] $index]
        if {$derated_time eq "" || $underated_time eq ""} {
          set column {}
          break
        }
        # With every input at 0 ps, a setup slack is the latest arrival that meets setup, and a hold
        # slack the negative of the earliest that meets hold, so the derates' and the slew's
        # addition to either arc is the slack that they take away.
        lappend column [expr {$underated_time - $derated_time}]
      }
      if {[llength $column] > 0} {
        incr count
      }
      lappend added $column
    }
    dict set additions $port $added
  }
  puts "derates and input slews measured on $count input arcs at [llength $::view_input_slews] slews"
  return $additions
}

# Writes the derates' and the input slew's share into the setup and hold arcs of a view that
# write_timing_model wrote, in place: each arc's one value becomes a table over the input's
# transition at the view's slews. Every constrained input of the view must have a measured addition,
# and every value written is reported in a table beside the view.
proc add_derates_to_view {lib additions table} {
  set file [open $lib]
  set lines [split [read $file] "\n"]
  close $file
  set index_line [format {index_1("%s");} [join [lmap slew $::view_input_slews {format %.5f $slew}] {, }]]
  set pin ""
  set kind ""
  set edge ""
  set patched 0
  set templates 0
  set largest 0.0
  set out {}
  set rows {}
  foreach line $lines {
    if {$templates == 0 && [regexp {^(\s*)lu_table_template\(} $line -> indent]} {
      lappend out "${indent}lu_table_template(view_input_slew) \{"
      lappend out "${indent}  variable_1 : constrained_pin_transition;"
      lappend out "${indent}  $index_line"
      lappend out "${indent}\}"
      incr templates
    }
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name]} {
      set pin $name
      set kind ""
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
      set kind [expr {$type eq "setup_rising" ? "setup" : $type eq "hold_rising" ? "hold" : ""}]
      if {$kind eq "" && [string match *_falling $type]} {
        error "$lib: $pin has a $type arc, which the derates' addition does not cover"
      }
    } elseif {$kind ne "" && [regexp {^(\s*)(rise|fall)_constraint\((\w+)\)(.*)$} $line -> indent edge template tail]} {
      if {$template ne "scalar"} {
        error "$lib: $pin has a $kind arc on its $edge edge with table $template, not one value"
      }
      set line "${indent}${edge}_constraint(view_input_slew)$tail"
    } elseif {$kind ne "" && [regexp {^(\s*)values\("([^"]*)"\);(.*)$} $line -> indent numbers tail]} {
      if {![dict exists $additions $pin]} {
        error "$lib: input $pin has a $kind arc but no measured derate"
      }
      set column [expr {($kind eq "setup" ? 0 : 2) + ($edge eq "rise" ? 0 : 1)}]
      set added [lindex [dict get $additions $pin] $column]
      if {[llength $added] != [llength $::view_input_slews]} {
        error "$lib: input $pin has a $kind arc on its $edge edge but no path was timed there"
      }
      if {[llength [split $numbers ,]] != 1} {
        error "$lib: $pin has a $kind arc on its $edge edge with more than one value"
      }
      set values [lmap value $added {format %.5f [expr {[string trim $numbers] + $value}]}]
      lappend out "${indent}$index_line"
      set line "${indent}values(\"[join $values {, }]\");$tail"
      lappend rows [format "%-40s %-5s %-4s %s" $pin $kind $edge [join [lmap value $added {format %8.2f $value}] ""]]
      foreach value $added {
        set largest [expr {max($largest, $value)}]
      }
      incr patched
    }
    lappend out $line
  }
  if {$patched == 0 || $templates == 0} {
    error "$lib: no setup or hold arc, or no table template, found to add the derates to"
  }
  set file [open $lib w]
  puts -nonewline $file [join $out "\n"]
  close $file
  set file [open $table w]
  puts $file "# ps added to each setup and hold arc of [file tail $lib] for the SDC's derates and the input's"
  puts $file "# transition, at slews of [join $::view_input_slews {, }] ps (flow/derated_view.tcl)"
  puts $file [join $rows "\n"]
  close $file
  puts [format "derates and input slews written into %d setup and hold arcs of %s, at most %.2f ps" $patched \
    [file tail $lib] $largest]
}
