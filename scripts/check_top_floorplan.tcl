# Usage: TOP_CHECK_DB=build/top/3_place.odb TOP_PORT_BUFFER=BUFx2_ASAP7_75t_L openroad -no_init -exit scripts/check_top_floorplan.tcl

set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}
proc pass {message} {
  puts "PASS: $message"
}

if {![info exists ::env(TOP_CHECK_DB)] || ![file exists $::env(TOP_CHECK_DB)]} {
  puts "FAIL: no database given in TOP_CHECK_DB"
  exit 1
}
read_db $::env(TOP_CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# TARGETS
set aspect_range {1.9 2.5}
set channel_max 12.0
set spine_min 14.0
set band_min 9.0
set band_utilization 0.52
set placed_utilization_max 0.70
set routing_top M7
set supply_layers {M8 M9}

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
if {$aspect < [lindex $aspect_range 0] || $aspect > [lindex $aspect_range 1]} {
  fail [format "outline %.1f x %.1f um has aspect %.2f, outside %s" [um [$die dx]] [um [$die dy]] $aspect $aspect_range]
} else {
  pass [format "outline %.1f x %.1f um, aspect %.2f" [um [$die dx]] [um [$die dy]] $aspect]
}

# PARTITIONS
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "egress_partition"} {
    regexp {\[(\d+)\\?\]} [$inst getName] -> index
    lappend partitions [list $index $inst]
  }
}
set partitions [lsort -integer -index 0 $partitions]
if {[llength $partitions] != 8} {
  fail "[llength $partitions] egress_partition instances, 8 expected"
  exit 1
}
set boxes {}
set row_y [[[lindex $partitions 0 1] getBBox] yMin]
set order_ok 1
foreach entry $partitions {
  lassign $entry index inst
  set box [$inst getBBox]
  lappend boxes $box
  if {[$inst getOrient] ne "R0"} {
    fail "partition $index is placed [$inst getOrient], R0 expected"
  }
  if {[$box yMin] != $row_y} {
    fail "partition $index is not in the row at y [um $row_y]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "partition $index is [$inst getPlacementStatus], not fixed"
  }
}
for {set index 1} {$index < 8} {incr index} {
  set west [lindex $boxes [expr {$index - 1}]]
  set east [lindex $boxes $index]
  set gap [um [expr {[$east xMin] - [$west xMax]}]]
  if {$gap <= 0} {
    fail "partition $index does not lie east of partition [expr {$index - 1}]"
    set order_ok 0
  } elseif {$gap > $channel_max} {
    fail [format "channel %d is %.2f um wide, at most %.1f allowed" $index $gap $channel_max]
  }
}
if {$order_ok} {
  pass [format "8 partitions R0 in one row, west to east by index, channels %.2f um" \
    [um [expr {[[lindex $boxes 1] xMin] - [[lindex $boxes 0] xMax]}]]]
}

# KEEP-OUTS
# Each channel must lie under a hard placement blockage, and the spine under a soft one.
set row_ly [expr {[[lindex $boxes 0] yMin]}]
set row_uy [expr {[[lindex $boxes 0] yMax]}]
proc covered {x1 y1 x2 y2 soft} {
  foreach blockage [[ord::get_db_block] getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] == $soft && [$box xMin] <= $x1 && [$box xMax] >= $x2 && [$box yMin] <= $y1 && [$box yMax] >= $y2} {
      return 1
    }
  }
  return 0
}
set channels {}
for {set index 1} {$index < 8} {incr index} {
  set x1 [[lindex $boxes [expr {$index - 1}]] xMax]
  set x2 [[lindex $boxes $index] xMin]
  lappend channels [list $x1 $row_ly $x2 $row_uy]
  if {![covered $x1 $row_ly $x2 $row_uy 0]} {
    fail "channel $index has no hard placement blockage"
  }
}
set spine_lx [$core xMin]
set spine_ux [expr {[[lindex $boxes 0] xMin]}]
set spine_rows_ux $spine_lx
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] == $spine_lx && [$box yMin] >= $row_ly && [$box yMax] <= $row_uy} {
    set spine_rows_ux [expr {max($spine_rows_ux, [$box xMax])}]
  }
}
set spine_width [um [expr {$spine_rows_ux - $spine_lx}]]
if {$spine_width < $spine_min} {
  fail [format "spine rows are %.2f um wide, about 15 expected" $spine_width]
}
if {![covered $spine_lx $row_ly $spine_rows_ux $row_uy 1]} {
  fail "spine has no soft placement blockage"
} else {
  pass [format "channels under hard blockages, spine %.2f um under a soft blockage" $spine_width]
}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach channel $channels {
    lassign $channel x1 y1 x2 y2
    if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
      fail "row [$row getName] reaches into a channel"
    }
  }
}

# BAND
# Rows north of the partitions form the band. Its cells are every top cell but the port buffers
# of the south edge, which stand in the south strip.
set band_ly [$core yMax]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $row_uy && [$box xMin] <= [[lindex $boxes 0] xMin] && [$box xMax] >= [[lindex $boxes end] xMax]} {
    set band_ly [expr {min($band_ly, [$box yMin])}]
  }
}
set band_height [um [expr {[$core yMax] - $band_ly}]]
set band_area [expr {$band_height * [um [$core dx]]}]
set placed 0
set cell_area 0.0
set band_cells 0.0
set outside {}
set in_channel {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set physical [expr {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}}]
  if {$physical} {
    continue
  }
  if {[$inst isPlaced]} {
    incr placed
  }
  set cell_area [expr {$cell_area + $area}]
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] >= $band_ly} {
    set band_cells [expr {$band_cells + $area}]
    continue
  }
  foreach channel $channels {
    lassign $channel x1 y1 x2 y2
    if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
      lappend in_channel [$inst getName]
    }
  }
  # Outside the band only buffers and inverters may stand: port buffers, repeaters, clock buffers
  if {![regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
    lappend outside "[$inst getName] ([$master getName])"
  }
}
if {$band_height < $band_min} {
  fail [format "band is %.2f um high, at least %.1f expected" $band_height $band_min]
}
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set band_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![regexp {^(egress_|link_|clk_core$)} [$bterm getName]]} {
    incr band_ports
  }
}
if {$placed == 0 || $band_cells == 0} {
  puts "NOTE: cells are not placed yet, so the band is judged by the cell area it must hold"
  set buffer [[ord::get_db] findMaster $::env(TOP_PORT_BUFFER)]
  set band_cells [expr {$cell_area + $band_ports * [um [$buffer getWidth]] * [um [$buffer getHeight]]}]
}
set utilization [expr {$band_cells / $band_area}]
set one_row_less [expr {$band_cells / (($band_height - $row_height) * [um [$core dx]])}]
if {$placed > 0} {
  # Placed cells include the repair buffers, so the band is held only below a routable density here.
  # Its sizing at 52% is judged on the floorplan.
  if {$utilization > $placed_utilization_max} {
    fail [format "band %.2f um high at %.1f%% utilization after placement, above %.0f%%" $band_height [expr {100 * $utilization}] [expr {100 * $placed_utilization_max}]]
  } else {
    pass [format "band %.2f um high along the north edge, %.1f um2 of placed cells at %.1f%% utilization" \
      $band_height $band_cells [expr {100 * $utilization}]]
  }
} elseif {$utilization > $band_utilization + 0.005} {
  fail [format "band %.2f um high at %.1f%% utilization, above %.0f%%" $band_height [expr {100 * $utilization}] [expr {100 * $band_utilization}]]
} elseif {$band_height - $row_height >= $band_min && $one_row_less <= $band_utilization} {
  fail [format "band %.2f um high at %.1f%% utilization is taller than %.0f%% needs" $band_height [expr {100 * $utilization}] [expr {100 * $band_utilization}]]
} else {
  pass [format "band %.2f um high along the north edge, %.1f um2 of cells at %.1f%% utilization" \
    $band_height $band_cells [expr {100 * $utilization}]]
}
if {$placed > 0} {
  if {[llength $in_channel] > 0} {
    fail "[llength $in_channel] cells in channels, the first [lindex $in_channel 0]"
  }
  if {[llength $outside] > 0} {
    fail "[llength $outside] logic cells outside the band, the first [lindex $outside 0]"
  } else {
    pass "outside the band only buffers and inverters"
  }
}

# PINS
# Edge, span and order of every port group, and no pin above the top's routing layers.
proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    return {}
  }
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [[$box getTechLayer] getName] $box]
}
proc edge_of {x y} {
  set die [[ord::get_db_block] getDieArea]
  if {$y >= [$die yMax] - 500} { return north }
  if {$y <= [$die yMin] + 500} { return south }
  if {$x <= [$die xMin] + 500} { return west }
  if {$x >= [$die xMax] - 500} { return east }
  return inside
}
set pin_failures $failures
set allowed_layers {M1 M2 M3 M4 M5 M6 M7}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pin [pin_box $name]
  if {$pin eq ""} {
    fail "port $name has no pin"
    continue
  }
  lassign $pin x y layer
  if {$layer ni $allowed_layers} {
    fail "port $name is on $layer, above $routing_top"
  }
  set edge [edge_of $x $y]
  set span {}
  if {[regexp {^verdict_} $name]} {
    set wanted north
    set span [list [$die xMin] $spine_ux]
  } elseif {[regexp {^xbar_\w+\[(\d+)\]$} $name -> bit]} {
    set widths {xbar_ready 3 xbar_data 256 xbar_len 7 xbar_class 2 xbar_data_credits 5 xbar_ingress_port 5 xbar_ingress_seq 10}
    regexp {^(\w+)\[} $name -> bus
    set port [expr {[dict exists $widths $bus] ? $bit / [dict get $widths $bus] : $bit}]
    set wanted north
  } elseif {[regexp {^credit_release_(hdr|data)\[(\d+)\]$} $name -> kind bit]} {
    set ingress [expr {$bit / ($kind eq "hdr" ? 12 : 24)}]
    set port [expr {$ingress / 4}]
    set wanted north
  } elseif {[regexp {^(egress|link)_\w+\[(\d+)\]$} $name -> prefix bit]} {
    set widths {egress_data 256 link_credit_class 2 link_credit_hdr 8 link_credit_data 12 link_ack_seq 10}
    regexp {^(\w+)\[} $name -> bus
    set port [expr {[dict exists $widths $bus] ? $bit / [dict get $widths $bus] : $bit}]
    set wanted south
  } elseif {[regexp {^(reg_|scan_|clk_reg$|rst_core_n$|rst_reg_n$)} $name]} {
    set wanted west
    set span {}
  } elseif {$name eq "clk_core"} {
    set wanted south
  } else {
    fail "port $name belongs to no pin group"
    continue
  }
  if {[info exists port]} {
    set box [lindex $boxes $port]
    set half_channel [expr {([[lindex $boxes 1] xMin] - [[lindex $boxes 0] xMax]) / 2}]
    set span [list [expr {[$box xMin] - $half_channel}] [expr {[$box xMax] + $half_channel}]]
    unset port
  }
  if {$edge ne $wanted} {
    fail "port $name is on the $edge edge, $wanted expected"
  } elseif {$span ne "" && ($x < [lindex $span 0] || $x > [lindex $span 1])} {
    fail [format "port %s at x %.2f um lies outside its span %.2f to %.2f" $name [um $x] [um [lindex $span 0]] [um [lindex $span 1]]]
  }
}

# Bit order: within every bus, higher bits lie further east on the north and south edges and
# further south on the west edge.
set buses {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(\w+)\[(\d+)\]$} [$bterm getName] -> bus bit]} {
    dict lappend buses $bus $bit
  }
}
dict for {bus bits} $buses {
  set previous {}
  foreach bit [lsort -integer $bits] {
    lassign [pin_box "$bus\[$bit\]"] x y
    set edge [edge_of $x $y]
    set position [expr {$edge eq "west" ? -$y : $x}]
    if {$previous ne "" && $position <= $previous} {
      fail "$bus\[$bit\] does not follow $bus\[[expr {$bit - 1}]\] in bit order"
      break
    }
    set previous $position
  }
}

# The core clock is the westmost pin of the south edge.
lassign [pin_box clk_core] clock_x
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  lassign [pin_box [$bterm getName]] x y
  if {[edge_of $x $y] eq "south" && $x < $clock_x} {
    fail "[$bterm getName] lies west of clk_core on the south edge"
    break
  }
}

# No two pins overlap on one layer.
set shapes {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  lassign [pin_box [$bterm getName]] x y layer box
  dict lappend shapes "$layer [edge_of $x $y]" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$bterm getName]]
}
dict for {key list} $shapes {
  set axis [expr {[lindex $key 1] eq "west" ? 1 : 0}]
  set sorted [lsort -integer -index $axis $list]
  for {set index 1} {$index < [llength $sorted]} {incr index} {
    set a [lindex $sorted [expr {$index - 1}]]
    set b [lindex $sorted $index]
    if {[lindex $b $axis] < [lindex $a [expr {$axis + 2}]]} {
      fail "pins [lindex $a 4] and [lindex $b 4] overlap on [lindex $key 0]"
    }
  }
}
if {$failures == $pin_failures} {
  pass "signal pins on their edges and spans, in bit order, on M7 or below"
}

# SUPPLY AND ROUTING LAYERS
# M8 and M9 carry supply only, and the placement flow routes signals on M7 at most.
set supply [dict create]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        continue
      }
      dict incr supply "[$net getName] [[$sbox getTechLayer] getName]"
    }
  }
}
if {[dict size $supply] == 0} {
  puts "NOTE: no power grid in this database yet"
} else {
  set grid_failures $failures
  foreach net {VDD VSS} {
    foreach layer [concat M7 $supply_layers] {
      if {![dict exists $supply "$net $layer"]} {
        fail "$net has no straps on $layer"
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [[$sbox getTechLayer] getName] in $supply_layers} {
          fail "signal net [$net getName] has special wiring on [[$sbox getTechLayer] getName]"
        }
      }
    }
  }
  if {$failures == $grid_failures} {
    pass "VDD and VSS straps on M7, M8 and M9"
  }
}
# The sign-off configuration's feed points must be those that the grid stage wrote for this grid.
set written [file join [file dirname $::env(TOP_CHECK_DB)] feed_points.toml]
if {[dict size $supply] > 0} {
  set configuration [file join [file dirname [info script]] .. signoff egress_repacker.feed_points.toml]
  if {![file exists $written]} {
    fail "no feed point list beside the database ($written)"
  } else {
    set channel [open $written r]
    set expected [string trim [read $channel]]
    close $channel
    set channel [open $configuration r]
    set text [read $channel]
    close $channel
    set start [string first {[power.sources]} $text]
    if {$start < 0 || [string trim [string range $text $start end]] ne $expected} {
      fail "the \[power.sources\] of signoff/egress_repacker.feed_points.toml differ from $written (make feed-points)"
    } else {
      pass "feed points in the sign-off configuration match the grid"
    }
  }
}
set place_script [file join [file dirname [info script]] .. flow top place.tcl]
set channel [open $place_script r]
set text [read $channel]
close $channel
if {![regexp {set_routing_layers -signal M\d+-(M\d+) -clock M\d+-(M\d+)} $text -> signal_top clock_top]} {
  fail "flow/top/place.tcl sets no routing layers"
} elseif {$signal_top ne $routing_top || $clock_top ne $routing_top} {
  fail "flow/top/place.tcl routes up to $signal_top and $clock_top, $routing_top expected"
} else {
  pass "placement routes signals and clocks up to $routing_top"
}

# SCAN FLOPS
# Every register is a scan flop but the reset synchronizers, which have an asynchronous reset.
set plain {}
set scan 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^SDF} $name]} {
    incr scan
  } elseif {[regexp {^DFF} $name] && ![regexp {^DFFASRHQN} $name]} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain] > 0} {
  fail "[llength $plain] registers are not scan flops, the first [lindex $plain 0]"
} else {
  pass "$scan scan flops, no plain register left"
}

if {$failures > 0} {
  puts "TOP FLOORPLAN CHECK FAILED: $failures failures"
  exit 1
}
puts "TOP FLOORPLAN CHECK PASSED"
