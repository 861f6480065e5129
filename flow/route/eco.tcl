source $::env(ROUTE_SESSION)
# The repair round runs in a session of its own, on the database that the first session routed
# and the SPEF that it extracted (REPAIR below).
set repair_session [info exists ::env(ECO_REPAIR_SOURCE)]
read_db [expr {$repair_session ? $::env(ECO_REPAIR_SOURCE) : $::env(ROUTE_INPUT)}]

# The constraints are read once the extracted wires are annotated (TIMING ON EXTRACTED WIRES).
set ::clock_tree_built 1
set_level_parasitics
set_routing_layers -signal $::signal_layers -clock $::clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
unset_dont_use {HB*xp67_ASAP7*}

set block [ord::get_db_block]
set report_dir $::level_dir/reports
file mkdir $report_dir

# ROUTER MARKERS
# The signal nets named by markers that detailed routing left lose their wires and are routed again
# on their guides, with every other net kept. Markers left after that stand in the sign-off run's
# routing and drc checks.
proc marker_count {report} {
  set file [open $report]
  set count [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  return $count
}

proc marker_nets {report} {
  set file [open $report]
  set text [read $file]
  close $file
  set nets [dict create]
  foreach {-> sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    foreach source [regexp -all -inline {\S+} $sources] {
      if {![string match net:* $source]} {
        continue
      }
      set net [[ord::get_db_block] findNet [string range $source 4 end]]
      if {$net eq "NULL"} {
        error "$report names a net that the database does not hold: $source"
      }
      if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}

# The router recomputes pin access around the nets that it routes again, and stopped on a scan
# enable pin next to the markers whose net had kept its wires (DRT-1231, partition routing 7), so
# every signal net with a pin within 1 um of a marker is routed again too. Within 5 um that was
# 1,192 nets for three markers, whose first pass took 17 minutes and 12 GB on 4 threads. A pin
# farther out that the router still cannot reach is taken in by the retries below.
proc marker_boxes {report} {
  set file [open $report]
  set text [read $file]
  close $file
  return [regexp -all -inline -line {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text]
}

proc nets_near {boxes margin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set nets [dict create]
  foreach {-> x1 y1 x2 y2} $boxes {
    set low_x [expr {($x1 - $margin) * $dbu}]
    set low_y [expr {($y1 - $margin) * $dbu}]
    set high_x [expr {($x2 + $margin) * $dbu}]
    set high_y [expr {($y2 + $margin) * $dbu}]
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$box xMax] < $low_x || [$box xMin] > $high_x || [$box yMax] < $low_y || [$box yMin] > $high_y} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  return [dict values $nets]
}

# PIN ACCESS RETRIES
# The router recomputes pin access for every pin of the nets that it routes again, and it can stop
# on a pin far from the changes whose access the kept wires block (DRT-1231 on a scan enable pin
# 20 um from the markers, partition routing 7). The net of that pin then loses its wires too, and
# the stage starts again in a fresh session, at most four times. The nets so found are listed in
# a file of the stage's own.
set access_file $report_dir/eco_access_nets.txt
set attempt [expr {[info exists ::env(ECO_ATTEMPT)] ? $::env(ECO_ATTEMPT) : 1}]
if {$attempt == 1} {
  file delete -force $access_file
}
proc access_nets {} {
  if {![file exists $::access_file]} {
    return {}
  }
  set file [open $::access_file]
  set names [split [string trim [read $file]] "\n"]
  close $file
  set nets {}
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      error "$::access_file names a net that the database does not hold: $name"
    }
    lappend nets $net
  }
  return $nets
}

proc route_changed_nets {drc_report arguments} {
  set log $::level_dir/reports/eco_route.log
  if {![catch {tee -file $log [list detailed_route -output_drc $drc_report {*}$arguments]} message]} {
    return
  }
  set file [open $log]
  set text [read $file]
  close $file
  if {![regexp {DRT-1231\] Pin (\S+)/([^/\s]+) does not have access point} $text -> inst_name pin_name]} {
    error "detailed route stopped: $message"
  }
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL" || [[$inst findITerm $pin_name] getNet] eq "NULL"} {
    error "detailed route stopped on a pin that the database does not hold: $inst_name/$pin_name"
  }
  if {$::attempt >= 4} {
    return -code error "detailed route stopped on $inst_name/$pin_name without an access point after $::attempt attempts"
  }
  set net [[$inst findITerm $pin_name] getNet]
  set file [open $::access_file a]
  puts $file [$net getName]
  close $file
  puts "pin $inst_name/$pin_name has no access point: its net [$net getName] is routed again too, attempt [expr {$::attempt + 1}]"
  set ::env(ECO_ATTEMPT) [expr {$::attempt + 1}]
  exec openroad -no_init -threads $::env(NUM_CORES) -exit [info script] >@ stdout 2>@ stderr
  exit
}

proc destroy_wires {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

set routed_markers [marker_count $report_dir/route_drc.rpt]
set markers_rerouted 0
if {$routed_markers > 0 && !$repair_session} {
  set nets [lsort -unique [concat [marker_nets $report_dir/route_drc.rpt] \
    [nets_near [marker_boxes $report_dir/route_drc.rpt] 1.0] [access_nets]]]
  destroy_wires $nets
  # When the router stops on anything but a pin's access, the stage keeps the routed database, and
  # its markers stand in the sign-off run.
  if {[catch {route_changed_nets $report_dir/marker_drc.rpt [list -droute_end_iter $::droute_end_iter -verbose 1]} message]} {
    puts "router markers: $routed_markers, routing [llength $nets] nets again stopped ($message); the routed database is kept"
    file copy -force $::env(ROUTE_INPUT) $::env(ROUTE_OUTPUT)
    file mtime $::env(ROUTE_OUTPUT) [clock seconds]
    exit
  }
  if {![design_is_routed]} {
    error "the design has unrouted nets after its markers' nets were routed again"
  }
  set markers_rerouted 1
  puts "router markers: $routed_markers before, [marker_count $report_dir/marker_drc.rpt] after routing [llength $nets] nets again"
  write_db $::env(ROUTE_OUTPUT)
  # Kept apart too, with the SPEF extracted from it, so that the repair round (REPAIR below) can
  # be run again on its own: ECO_REPAIR_SOURCE and ECO_REPAIR_SPEF name the two.
  file copy -force $::env(ROUTE_OUTPUT) $::level_dir/eco_markers.odb
}

# OpenROAD's extraction, annotated in the session, gave the timer about a fifth of the wire
# capacitance that its own SPEF holds (2.3 fF against 11.5 fF on the partition's clock root wire),
# and a register's clock arrived 78 ps early at SS (partition routing 7). The SPEF that it writes
# equals sign-off's, so it is written and read back.
proc annotate_extraction {name} {
  extract_parasitics -ext_model_file $::rcx_rules
  set spef $::level_dir/reports/$name.spef
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc report_slack {title} {
  puts $title
  foreach scene {slow fast} {
    report_checks -path_delay min_max -scenes $scene -format slack_only -digits 1
  }
}

# TIMING ON EXTRACTED WIRES
# The constraints take each port's reference register from the clock arrivals at the time they are
# read (at_mean_arrival), so they are read on the extracted wires, as sign-off reads them. Read
# before, on no wires, they took clk_core's reference at a release sum register whose clock
# arrives 13 ps earlier at SS than the one they take on the extracted wires, and every input's
# setup read that much better than in sign-off: verdict_fail_q[29] -9.7 ps, against -23.3 ps read
# on the extracted wires and -22.8 ps in sign-off (release 1.0's routed top).
if {$repair_session} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_REPAIR_SPEF)
  }
} else {
  annotate_extraction eco_extracted
}
read_sdc $::func_sdc
report_slack "routed, functional mode"
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
read_shift_sdc
report_slack "routed, shift mode"
set shift_hold [expr {[sta::worst_slack_cmd min] * 1e12}]
read_func_sdc
puts [format "worst slack: setup %.1f ps, hold %.1f ps, shift hold %.1f ps" $setup $hold $shift_hold]

# A kept database is copied, because the extraction drops the router's patches from the one in
# memory.
if {!$repair_session && $setup >= 0 && $hold >= 0 && $shift_hold >= 0} {
  puts "no violation, the routed database is kept"
  if {!$markers_rerouted} {
    file copy -force $::env(ROUTE_INPUT) $::env(ROUTE_OUTPUT)
    file mtime $::env(ROUTE_OUTPUT) [clock seconds]
  }
  exit
}

# On the partition the repair round's detailed route did not converge (1.1 million markers in its
# first pass, partition routing 3), so each level says whether the repair runs (::eco_repair), and
# ECO_REPAIR set to 1 or 0 overrides it. Without the repair the routed database is kept with its
# misses.
set eco_repair [expr {[info exists ::env(ECO_REPAIR)] ? $::env(ECO_REPAIR) eq "1" : $::eco_repair}]
if {!$eco_repair} {
  puts "ECO repair not run, the routed database is kept with its misses"
  if {!$markers_rerouted} {
    file copy -force $::env(ROUTE_INPUT) $::env(ROUTE_OUTPUT)
    file mtime $::env(ROUTE_OUTPUT) [clock seconds]
  }
  exit
}

# The extraction dropped the router's patches from the database in memory, and a repair round
# routed on it started from 706,984 markers (top routing 7). The round starts again in a fresh
# session on the database as written, with this session's SPEF.
if {!$repair_session} {
  set ::env(ECO_REPAIR_SOURCE) [expr {$markers_rerouted ? "$::level_dir/eco_markers.odb" : $::env(ROUTE_INPUT)}]
  set ::env(ECO_REPAIR_SPEF) $::level_dir/reports/eco_extracted.spef
  exec openroad -no_init -threads $::env(NUM_CORES) -exit [info script] >@ stdout 2>@ stderr
  exit
}

# REPAIR
# Cells that the repair adds, resizes or moves have their nets' wires removed, and only those nets
# are routed again.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
remove_fillers
# On the partition's routed database the incremental global route stops as it starts, reading the
# detailed wires back (GRT-0703, no segment reaches a pin's position; partition routing 9 and
# this stage's trial on it). There the round routes every net globally once its edits are made
# (::eco_global_route full), which gives the changed nets their guides; the other nets keep their
# detailed wires.
if {$::eco_global_route eq "incremental"} {
  global_route -start_incremental
}
# A level's own edits come first. Nets whose loads they change without moving or resizing a cell
# are named in ::eco_changed_nets, so that they are routed again too.
set ::eco_changed_nets {}
if {[info procs ::level_eco_repair] ne ""} {
  level_eco_repair
}
# The partition's setup repair stops in its first move in this session (RSZ-0074; eco-partition in
# the pending list), so a level can leave it out (::eco_setup_repair) and make its own edits above.
# Buffer removal is left out: its slew estimate crashed the session (signal 11 in
# Resizer::stitchTrees under UnbufferMove) in its first move on closure run 4's routed top with the
# clock match above, and on a routed database it would only free cells whose nets are then routed
# again.
if {$::eco_setup_repair} {
  repair_timing -setup -setup_margin 2 -skip_buffer_removal
}
# The hold repair's setup guard takes the delay it adds to be the hold miss it repairs, but the
# delay cell it places adds its own delay at SS. The shift-mode pass put HB4xp67 on the crossbar
# class inputs of partitions 0 to 3, a few ps short of hold at FF, where it added 48.9 ps at FF and
# 122.7 ps at SS and turned 55.0 ps of functional setup slack into -67.7 ps (this stage on release
# 1.0's routed top; -67.3 ps in that release's sign-off, -103.2 ps in its flat timing). The pass is
# told by the cells' names, which count up in order of insertion. Both passes take no delay cell
# larger than HB1xp67 (32.7 ps at SS), and a longer miss gets several.
set_dont_use {HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}
repair_timing -hold -hold_margin 2 -max_buffer_percent 5
read_shift_sdc
set data_pins [functional_data_pins]
set_false_path -hold -to $data_pins
repair_timing -hold -hold_margin 2 -max_buffer_percent 5
unset_path_exceptions -hold -to $data_pins
unset_dont_use {HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}
read_func_sdc
if {[info procs ::level_before_legalization] ne ""} {
  level_before_legalization
}

# Cells that the repair left as they were are locked while the new and resized ones are legalized,
# so that only those move and only their nets lose their wires. Unlocked, the legalizer moved
# enough cells that the repair round's detailed route did not converge (partition routing 3).
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "cells locked during legalization: [llength $locked]"

set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach name $::eco_changed_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "the level's edits name a net that the database does not hold: $name"
  }
  dict set touched $name $net
}
destroy_wires [lsort -unique [concat [dict values $touched] [access_nets]]]
puts "nets routed again: [dict size $touched]"
if {$::eco_global_route eq "incremental"} {
  global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/congestion_eco.rpt
} else {
  global_route -allow_congestion -congestion_report_file $report_dir/congestion_eco.rpt
}

filler_placement $::fill_cells
global_connect
route_changed_nets $report_dir/eco_drc.rpt [list -droute_end_iter $::droute_end_iter -verbose 1]
if {![design_is_routed]} {
  error "the design has unrouted nets after the ECO"
}
write_db $::env(ROUTE_OUTPUT)

annotate_extraction eco_repaired
report_slack "after the ECO, functional mode"
read_shift_sdc
report_slack "after the ECO, shift mode"
