# Usage: CHECK_ODB=build/partition/placed.odb openroad -exit scripts/check_partition_floorplan.tcl

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]
proc um {dbu} {
  return [expr {double($dbu) / $::micron}]
}

set passed 0
set failed 0
proc verdict {item ok detail} {
  if {$ok} {
    puts "PASS $item: $detail"
    incr ::passed
  } else {
    puts "FAIL $item: $detail"
    incr ::failed
  }
}

# FLOORPLAN TARGETS
set target_utilization 54.0
set utilization_tolerance 4.0
set halo_x 1.5
set halo_y 1.08
set top_layer M6
set die [$block getDieArea]
set core [$block getCoreArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]

# UTILIZATION
# Standard-cell area over the rows, taps and endcaps left out of the cells.
set cell_area 0.0
set row_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set utilization [expr {100 * $cell_area / $row_area}]
verdict utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
  [format "%.1f%% of %.0f um2 of rows, target %.0f%% +- %.0f" $utilization $row_area $target_utilization $utilization_tolerance]

# MACRO COUNT AND ORIENTATION
# West macros are mirrored (MY) and east ones unmirrored, so that the pin edge of every macro faces
# the spine. Outer macros stand flush with the core's west or east edge.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set counts {}
foreach inst $macros {
  dict incr counts [[$inst getMaster] getName]
}
set expected {fakeregfile_64x64 8 fakeram_256x64 4}
set count_ok [expr {[dict size $counts] == 2}]
dict for {name count} $expected {
  if {![dict exists $counts $name] || [dict get $counts $name] != $count} {
    set count_ok 0
  }
}
verdict macro_count $count_ok "found $counts, expected $expected"

set wrong {}
foreach inst $macros {
  set box [$inst getBBox]
  set west [expr {[$box xMin] + [$box xMax] < 2 * $middle}]
  set orientation [$inst getOrient]
  if {($west && $orientation ne "MY") || (!$west && $orientation ne "R0")} {
    lappend wrong "[$inst getName] $orientation"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend wrong "[$inst getName] [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    lappend wrong "[$inst getName] outside the core"
  }
}
verdict macro_orientation [expr {[llength $wrong] == 0}] [expr {[llength $wrong] ? [join $wrong ", "] : "west MY, east R0, all fixed in the core"}]

set flush {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] == [$core xMin] || [$box xMax] == [$core xMax]} {
    lappend flush [$inst getName]
  }
}
verdict macro_edges [expr {[llength $flush] == 8}] "[llength $flush] macros flush with the core's west or east edge, 8 expected"

# BANK PAIRS
# Each lane's two register files share a row, side by side.
set pairs_ok 1
set lanes {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64" && [regexp {lane\\?\[(\d+)} [$inst getName] -> lane]} {
    dict lappend lanes $lane $inst
  }
}
foreach lane {0 1 2 3} {
  if {![dict exists $lanes $lane] || [llength [dict get $lanes $lane]] != 2} {
    set pairs_ok 0
    continue
  }
  lassign [dict get $lanes $lane] first second
  set first_box [$first getBBox]
  set second_box [$second getBBox]
  set gap [expr {max([$second_box xMin] - [$first_box xMax], [$first_box xMin] - [$second_box xMax])}]
  if {[$first_box yMin] != [$second_box yMin] || $gap < 0 || [um $gap] > 2.0} {
    set pairs_ok 0
  }
}
verdict bank_pairs $pairs_ok "each lane's two banks side by side in one row"

# KEEP-OUTS
# No standard cell inside a macro's halo.
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keepout [$macro getBBox]
    if {[$box xMax] > [$keepout xMin] - $halo_x * $micron && [$box xMin] < [$keepout xMax] + $halo_x * $micron
        && [$box yMax] > [$keepout yMin] - $halo_y * $micron && [$box yMin] < [$keepout yMax] + $halo_y * $micron} {
      lappend intruders [$inst getName]
      break
    }
  }
}
verdict keepouts [expr {[llength $intruders] == 0}] \
  "[llength $intruders] cells inside a halo of $halo_x x $halo_y um[expr {[llength $intruders] ? ", first [lindex $intruders 0]" : ""}]"

# PIN SIDES AND LAYERS
proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    return {}
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    return {}
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
}

proc edge_of {box} {
  lassign $box x0 y0 x1 y1
  set die [[ord::get_db_block] getDieArea]
  if {$y1 == [$die yMax]} {return north}
  if {$y0 == [$die yMin]} {return south}
  if {$x0 == [$die xMin]} {return west}
  if {$x1 == [$die xMax]} {return east}
  return inside
}

set sides {
  xbar_* north release_* north cfg_* north clk_core south rst north scan_* north
  egress_* south link_* south verdict_in_* west verdict_out_* east
}
set layers {north {M5} south {M5} west {M4 M6} east {M4 M6}}
set misplaced {}
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_ports
  set name [$bterm getName]
  set wanted ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set wanted $side
      break
    }
  }
  set box [pin_box $name]
  if {$box eq ""} {
    lappend misplaced "$name unplaced"
    continue
  }
  set side [edge_of $box]
  if {$side ne $wanted || [lindex $box 4] ni [dict get $layers $wanted]} {
    lappend misplaced "$name on $side [lindex $box 4], wanted $wanted"
  }
}
verdict pin_sides [expr {[llength $misplaced] == 0}] \
  "$signal_ports signal pins[expr {[llength $misplaced] ? ", [llength $misplaced] misplaced: [join [lrange $misplaced 0 4] ", "]" : " on their edges and layers"}]"

# Verdict pins leave at the height and on the layer where they enter.
set unmatched {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match verdict_in_* $name]} {
    continue
  }
  regsub {^verdict_in_} $name verdict_out_ partner
  set in_box [pin_box $name]
  set out_box [pin_box $partner]
  if {$in_box eq "" || $out_box eq "" || [lindex $in_box 1] != [lindex $out_box 1] || [lindex $in_box 4] ne [lindex $out_box 4]} {
    lappend unmatched $name
  }
}
verdict verdict_heights [expr {[llength $unmatched] == 0}] "[llength $unmatched] verdict pins without a partner at their height"

# Data bits ascend from west to east, and the clock pin stands at the middle of the south edge.
set disordered {}
foreach bus {xbar_data egress_data} {
  set last -1
  for {set bit 0} {$bit < 256} {incr bit} {
    set box [pin_box "$bus\[$bit\]"]
    if {$box eq "" || [lindex $box 0] <= $last} {
      lappend disordered "$bus\[$bit\]"
      break
    }
    set last [lindex $box 0]
  }
}
set clock_box [pin_box clk_core]
if {$clock_box eq "" || abs(([lindex $clock_box 0] + [lindex $clock_box 2]) / 2 - $middle) > $micron} {
  lappend disordered clk_core
}
verdict pin_order [expr {[llength $disordered] == 0}] \
  [expr {[llength $disordered] ? "out of order: [join $disordered ", "]" : "data bits ascend west to east, clock at the middle"}]

# ROUTING LAYERS
# Pins, supply wires and signal wires stay on M1 to M6, and the flow's routing setting ends at M6.
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set above {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend above "pin [$bterm getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        lappend above "supply [$net getName] on [$layer getName]"
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [odb::getWireShapes $wire] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        lappend above "net [$net getName] on [$layer getName]"
        break
      }
    }
  }
}
set settings [open $::env(PROJECT_ROOT)/flow/partition/libraries.tcl]
set flow_layers [regexp -all -inline -line {set_routing_layers.*} [read $settings]]
close $settings
set setting_ok [expr {[llength $flow_layers] > 0}]
foreach line $flow_layers {
  foreach range [regexp -all -inline {M\d-M\d} $line] {
    if {[string index $range end] > [string index $top_layer end]} {
      set setting_ok 0
    }
  }
}
verdict routing_layers [expr {[llength $above] == 0 && $setting_ok}] \
  "[llength $above] shapes above $top_layer[expr {[llength $above] ? ", first [lindex $above 0]" : ""}], flow setting: [join $flow_layers "; "]"

# SCAN FLOPS
# Every register is an SDFH whose scan enable reaches the scan_en pin through buffers only.
proc scan_enable_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 200} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

set scan_flops 0
set plain {}
set loose {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match DFF* $name]} {
    lappend plain [$inst getName]
  } elseif {[string match SDF* $name]} {
    incr scan_flops
    if {[scan_enable_source [$inst findITerm SE]] ne "scan_en"} {
      lappend loose [$inst getName]
    }
  }
}
verdict scan_flops [expr {$scan_flops > 0 && [llength $plain] == 0 && [llength $loose] == 0}] \
  "$scan_flops scan flops, [llength $plain] plain flops, [llength $loose] scan enables not on scan_en"

puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
