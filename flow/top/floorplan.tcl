# INPUTS
set platform $::env(TOP_PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $::env(TOP_PARTITION_LEF)

# Timing is not read before placement
suppress_message ORD 2011
read_verilog $::env(TOP_NETLIST)
link_design egress_repacker

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# SCAN FLOPS
# The partition's swap, run here so that the band is sized with the scan flops it will hold. Only
# the reset synchronizers may keep plain flops, because no scan flop has an asynchronous reset.
source $::env(TOP_SCAN_SWAP)
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF} $master] && ![regexp {^DFFASRHQN} $master]} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain] > 0} {
  error "[llength $plain] flops are not scan flops, the first [lindex $plain 0]"
}

# TOP CELL AREA
set partitions {}
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "egress_partition"} {
    regexp {\[(\d+)\\?\]} [$inst getName] -> index
    lappend partitions [list $index $inst]
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set partitions [lsort -integer -index 0 $partitions]
if {[llength $partitions] != 8} {
  error "expected 8 egress_partition instances, found [llength $partitions]"
}

# Each port gets a buffer in placement. Those of the north and west ports stand in the band.
set port_buffer [[ord::get_db] findMaster $::env(TOP_PORT_BUFFER)]
set band_ports 0
foreach bterm [$block getBTerms] {
  if {![regexp {^(egress_|link_|clk_core$)} [$bterm getName]]} {
    incr band_ports
  }
}
set buffer_area [expr {$band_ports * double([$port_buffer getWidth]) * [$port_buffer getHeight] / $dbu / $dbu}]

set partition_master [[lindex $partitions 0 1] getMaster]
set partition_width [expr {double([$partition_master getWidth]) / $dbu}]
set partition_height [expr {double([$partition_master getHeight]) / $dbu}]
puts "top cell area [format %.1f $cell_area] um2, port buffers in the band [format %.1f $buffer_area] um2"
puts "partition [format %.3f $partition_width] x [format %.3f $partition_height] um"

# GRIDS
# Partitions are placed on a grid common to the rows and to the tracks of M3 to M7, so that their
# pins stay on the top's tracks and the verdict feedthrough runs straight across each channel.
proc common_multiple {values} {
  set result [lindex $values 0]
  foreach value [lrange $values 1 end] {
    set a $result
    set b $value
    while {$b != 0} {
      set t [expr {$a % $b}]
      set a $b
      set b $t
    }
    set result [expr {$result / $a * $value}]
  }
  return $result
}

foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite asap7sc7p5t] ne "NULL"} {
    set site [$lib findSite asap7sc7p5t]
  }
}
set site_width [$site getWidth]
set row_height [$site getHeight]
set grid_x [common_multiple [list $site_width [[$tech findLayer M3] getPitch] [[$tech findLayer M5] getPitch] [[$tech findLayer M7] getPitch]]]
set grid_y [common_multiple [list $row_height [[$tech findLayer M4] getPitch] [[$tech findLayer M6] getPitch]]]

proc up {value step} {
  return [expr {int(ceil(double($value) / $step - 1e-9)) * $step}]
}

# SIZES, IN DATABASE UNITS
set margin [expr {4 * $row_height}]
set spine_target [expr {round(15.0 * $dbu)}]
set width [expr {round($partition_width * $dbu)}]
set height [expr {round($partition_height * $dbu)}]
set partition_pitch [up [expr {$width + 5.0 * $dbu}] $grid_x]
set channel [expr {$partition_pitch - $width}]
set halo_x [expr {$channel / 2}]
set halo_y [expr {4 * $row_height}]

# The band holds the top's logic at the starting utilization, and is never lower than 9 um.
set utilization 0.52
set core_ux_estimate [expr {$margin + $spine_target + $halo_x + 8 * $width + 7 * $channel + $halo_x}]
set band_width [expr {double($core_ux_estimate - $margin) / $dbu}]
set band_needed [expr {($cell_area + $buffer_area) / $utilization / $band_width}]
set band [up [expr {max(9.0, $band_needed) * $dbu}] $row_height]
puts "band [format %.2f [expr {double($band) / $dbu}]] um high, [format %.2f $band_needed] um needed at $utilization"

# The south strip holds only the egress and link port buffers.
set strip [expr {6 * $row_height}]

# WEST TO EAST
set core_lx $margin
set first_x [up [expr {$core_lx + $spine_target + $halo_x}] $grid_x]
set spine_ux [expr {$first_x - $halo_x}]
set partition_x {}
for {set index 0} {$index < 8} {incr index} {
  lappend partition_x [expr {$first_x + $index * $partition_pitch}]
}
set core_ux [expr {[lindex $partition_x end] + $width + $halo_x}]
set die_ux [expr {$core_ux + $margin}]

# SOUTH TO NORTH
set partition_y [up [expr {$margin + $strip + $halo_y}] $grid_y]
set core_ly [expr {$partition_y - $halo_y - $strip}]
set band_ly [expr {$partition_y + $height + $halo_y}]
set core_uy [expr {$band_ly + $band}]
set die_uy [expr {$core_uy + $margin}]
puts "die [format %.3f [expr {double($die_ux) / $dbu}]] x [format %.3f [expr {double($die_uy) / $dbu}]] um, aspect [format %.2f [expr {double($die_ux) / $die_uy}]]"
puts "channels [format %.3f [expr {double($channel) / $dbu}]] um, spine [format %.3f [expr {double($spine_ux - $core_lx) / $dbu}]] um"

# FLOORPLAN
proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [um $die_ux] [um $die_uy]] \
  -core_area [list [um $core_lx] [um $core_ly] [um $core_ux] [um $core_uy]]
source $platform/openRoad/make_tracks.tcl

# PARTITIONS
foreach entry $partitions x $partition_x {
  set inst [lindex $entry 1]
  $inst setOrient R0
  $inst setLocation $x $partition_y
  $inst setPlacementStatus FIRM
}

# ROWS AND TAPS
# The row halo is half a channel, so no row is left in a channel or beside the partitions.
tapcell -distance 25 \
  -tapcell_master $::env(TOP_TAP_CELL) \
  -endcap_master $::env(TOP_TAP_CELL) \
  -halo_width_x [um $halo_x] \
  -halo_width_y [um $halo_y]

# KEEP-OUTS
# Channels carry the verdict feedthrough and hold no cells.
set channel_ly [expr {$partition_y - $halo_y}]
set channel_uy [expr {$partition_y + $height + $halo_y}]
for {set index 0} {$index < 7} {incr index} {
  set channel_lx [expr {[lindex $partition_x $index] + $width}]
  set channel_ux [lindex $partition_x [expr {$index + 1}]]
  create_blockage -region [list [um $channel_lx] [um $channel_ly] [um $channel_ux] [um $channel_uy]]
}

# The spine is kept free of logic in global placement. Clock buffers and the verdict repeaters
# are legalized into it later, which a soft blockage allows.
create_blockage -soft -region [list [um $core_lx] [um $channel_ly] [um $spine_ux] [um $channel_uy]]

# PINS
proc place_port {name layer center edge} {
  set die [[ord::get_db_block] getDieArea]
  set width [$layer getWidth]
  set length [expr {max(240, 2 * int(ceil([$layer getArea] * 1e6 / $width / 2)))}]
  switch $edge {
    north {
      set location [list [um $center] [um [expr {[$die yMax] - $length / 2}]]]
      set size [list [um $width] [um $length]]
    }
    south {
      set location [list [um $center] [um [expr {[$die yMin] + $length / 2}]]]
      set size [list [um $width] [um $length]]
    }
    west {
      set location [list [um [expr {[$die xMin] + $length / 2}]] [um $center]]
      set size [list [um $length] [um $width]]
    }
  }
  place_pin -pin_name $name -layer [$layer getName] -location $location -pin_size $size
}

# A group keeps its order. Each pin goes on the layer whose next free track, at least two tracks
# past that layer's previous pin, is nearest the pin's share of the span.
proc spread_group {edge names layers start end} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set step [expr {double($end - $start) / [llength $names]}]
  set last [dict create]
  set target [expr {$start + $step / 2}]
  foreach name $names {
    set best {}
    foreach layer_name $layers {
      set layer [$tech findLayer $layer_name]
      set grid [$block findTrackGrid $layer]
      if {$edge eq "west"} {
        lassign [$grid getGridPatternY 0] offset lines pitch
      } else {
        lassign [$grid getGridPatternX 0] offset lines pitch
      }
      set track [expr {int(round(($target - $offset) / $pitch))}]
      if {[dict exists $last $layer_name]} {
        set track [expr {max($track, [dict get $last $layer_name] + 2)}]
      }
      set center [expr {$offset + $track * $pitch}]
      if {$best eq "" || $center < [lindex $best 0]} {
        set best [list $center $layer $track]
      }
    }
    lassign $best center layer track
    if {$center > $end} {
      error "pin group on the $edge edge overflows its span at $name"
    }
    dict set last [$layer getName] $track
    place_port $name $layer $center $edge
    set target [expr {max($target + $step, $center)}]
  }
}

# A port wired straight to a partition pin takes that pin's layer and track, so its wire runs
# straight across the band or the south strip.
proc align_group {edge names} {
  set block [ord::get_db_block]
  foreach name $names {
    set partition_pin {}
    foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set partition_pin $iterm
      }
    }
    if {$partition_pin eq ""} {
      error "port $name is not wired to a partition pin"
    }
    set layer [[lindex [[lindex [[$partition_pin getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set box [$partition_pin getBBox]
    place_port $name $layer [expr {([$box xMin] + [$box xMax]) / 2}] $edge
  }
}

proc bits {name first count} {
  set names {}
  for {set bit $first} {$bit < $first + $count} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# North-west end: verdict lanes in ingress port order, over the spine
set verdict_pins {}
for {set port 0} {$port < 32} {incr port} {
  lappend verdict_pins "verdict_valid\[$port\]" "verdict_fail\[$port\]" {*}[bits verdict_seq [expr {10 * $port}] 10]
}
spread_group north $verdict_pins {M3 M5 M7} $core_lx $spine_ux

# North, above partition p: crossbar port p on the partition's own pin tracks, and the credit
# release of ingress ports 4p to 4p+3 on M7 over the same span
foreach x $partition_x index {0 1 2 3 4 5 6 7} {
  set names [list "xbar_valid\[$index\]" {*}[bits xbar_ready [expr {3 * $index}] 3] \
    "xbar_sop\[$index\]" "xbar_eop\[$index\]" {*}[bits xbar_data [expr {256 * $index}] 256] \
    {*}[bits xbar_len [expr {7 * $index}] 7] {*}[bits xbar_class [expr {2 * $index}] 2] \
    {*}[bits xbar_data_credits [expr {5 * $index}] 5] {*}[bits xbar_ingress_port [expr {5 * $index}] 5] \
    {*}[bits xbar_ingress_seq [expr {10 * $index}] 10] "xbar_known\[$index\]" "xbar_fail\[$index\]"]
  align_group north $names
  set names {}
  for {set port [expr {4 * $index}]} {$port < 4 * $index + 4} {incr port} {
    lappend names {*}[bits credit_release_hdr [expr {12 * $port}] 12] {*}[bits credit_release_data [expr {24 * $port}] 24]
  }
  spread_group north $names {M7} $x [expr {$x + $width}]
}

# South-west corner: the core clock, westmost on the south edge
spread_group south {clk_core} {M5} $core_lx [expr {$core_lx + 2 * $dbu}]

# South, below partition p: egress port p and its link layer inputs, on the partition's pin tracks
foreach index {0 1 2 3 4 5 6 7} {
  set names [list "egress_valid\[$index\]" "egress_sof\[$index\]" {*}[bits egress_data [expr {256 * $index}] 256] \
    "link_ready\[$index\]" "link_credit_valid\[$index\]" {*}[bits link_credit_class [expr {2 * $index}] 2] \
    {*}[bits link_credit_hdr [expr {8 * $index}] 8] {*}[bits link_credit_data [expr {12 * $index}] 12] \
    "link_ack_valid\[$index\]" "link_ack_nak\[$index\]" {*}[bits link_ack_seq [expr {10 * $index}] 10]]
  align_group south $names
}

# West, from the north end of the band down: register port, scan, register clock and resets
set west_pins [list reg_req reg_write {*}[bits reg_addr 0 16] {*}[bits reg_wdata 0 32] reg_ack {*}[bits reg_rdata 0 32] \
  scan_en scan_mode {*}[bits scan_in 0 3] {*}[bits scan_out 0 3] clk_reg rst_core_n rst_reg_n]
spread_group west [lreverse $west_pins] {M4 M6} $band_ly $core_uy

# Every port must have been placed by the groups above.
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no pin"
  }
}

write_db $::env(TOP_RESULTS)/1_floorplan.odb
