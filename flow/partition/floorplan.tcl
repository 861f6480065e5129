source $::env(PROJECT_ROOT)/flow/partition/libraries.tcl

# DESIGN
read_physical_libraries
read_verilog $::env(PARTITION_NETLIST)
link_design egress_partition

set db [ord::get_db]
set block [ord::get_db_block]
proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# CELL AREA
# Every flop becomes its scan twin at placement, so the core is sized for SDFH and not DFFHQN.
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  incr cell_count
}
puts [format "cells %d, area %.1f um2 with scan flops" $cell_count $cell_area]

# MACROS
set regfile [$db findMaster fakeregfile_64x64]
set sram [$db findMaster fakeram_256x64]
set regfile_width [um [$regfile getWidth]]
set regfile_height [um [$regfile getHeight]]
set sram_width [um [$sram getWidth]]
set sram_height [um [$sram getHeight]]

# The outer register file's pins face the inner one's back, across a gap that leaves room for
# their vias to M5. Rows are cut around every macro by the halo, so no cell lands in the gaps.
set stack_gap 1.08
set halo_x 1.5
set halo_y 1.08

# GROUP OUTLINES
# Each side holds a staging group, two register files wide and two tall, and below it a column
# of two SRAMs.
set staging_width [expr {2 * $regfile_width + $stack_gap}]
set staging_height [expr {2 * $regfile_height + $stack_gap}]
set replay_width $sram_width
set replay_height [expr {2 * $sram_height + $stack_gap}]
set blocked_area [expr {2 * ($staging_width + $halo_x) * ($staging_height + 2 * $halo_y) \
  + 2 * ($replay_width + $halo_x) * ($replay_height + 2 * $halo_y)}]

# OUTLINE
# Placeable area is the core less the macros and their halos, filled to 54% by the synthesized
# cells, in a core four times as tall as it is wide.
set utilization 0.54
set aspect 4.0
set site_width 0.054
set row_pair 0.54
set margin 0.54
set core_area [expr {$cell_area / $utilization + $blocked_area}]
set core_width [expr {$site_width * round(sqrt($core_area / $aspect) / $site_width)}]
set core_height [expr {$row_pair * round($aspect * $core_width / $row_pair)}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan \
  -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
puts [format "die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]

set core_west $margin
set core_east [expr {$margin + $core_width}]
set core_south $margin
set core_north [expr {$margin + $core_height}]

# ZONES
# The north zone holds the verdict feedthrough pins, the verdict register and the input register.
# The south zone holds the egress output and link input registers. At 25 um the north zone
# overflowed in global routing across its whole width (partition routing 1), so it is 32 um high.
set north_zone 32.0
set south_zone 6.0
set staging_top [expr {$core_north - $north_zone}]
set replay_bottom [expr {$core_south + $south_zone}]

# STAGING MACROS
# Lanes 0 and 1 (data bits 0 to 127) stand on the west side, lanes 2 and 3 on the east side, the
# lower lane of each side in the upper row. A lane's two banks share a row, bank 0 next to the spine.
# West macros are mirrored so that every pin edge faces the spine.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
    continue
  }
  if {![regexp {bank\\?\[(\d+)\\?\]\.\w*lane\\?\[(\d+)} [$inst getName] -> bank lane]} {
    error "no bank and lane in [$inst getName]"
  }
  set row [expr {$lane % 2}]
  set y [expr {$staging_top - ($row + 1) * $regfile_height - $row * $stack_gap}]
  if {$lane < 2} {
    set x [expr {$core_west + (1 - $bank) * ($regfile_width + $stack_gap)}]
    set orientation MY
  } else {
    set x [expr {$core_east - $regfile_width - (1 - $bank) * ($regfile_width + $stack_gap)}]
    set orientation R0
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  puts [format "%s lane %d bank %d at %.3f %.3f %s" [$inst getName] $lane $bank $x $y $orientation]
}

# REPLAY MACROS
# One SRAM a lane, lanes 0 and 1 in the west column and 2 and 3 in the east, the lower lane on top.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  if {![regexp {lane\\?\[(\d+)} [$inst getName] -> lane]} {
    error "no lane in [$inst getName]"
  }
  set row [expr {$lane % 2}]
  set y [expr {$replay_bottom + (1 - $row) * ($sram_height + $stack_gap)}]
  if {$lane < 2} {
    set x $core_west
    set orientation MY
  } else {
    set x [expr {$core_east - $sram_width}]
    set orientation R0
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  puts [format "%s lane %d at %.3f %.3f %s" [$inst getName] $lane $x $y $orientation]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# ROWS AND TAPS
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo_x \
  -halo_width_y $halo_y

set placeable_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set placeable_area [expr {$placeable_area + [um [$box dx]] * [um [$box dy]]}]
}
puts [format "placeable %.1f um2, utilization %.1f%%" $placeable_area [expr {100 * $cell_area / $placeable_area}]]

# PINS
# Pins are spread evenly over a stretch of an edge, in the order given, each on its own track.
# Pin shapes stay in the margin outside the core, clear of the supply straps.
set pin_length 0.3
proc track_positions {layer axis} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$axis eq "x"} {
    return [lmap position [$grid getGridX] {um $position}]
  }
  return [lmap position [$grid getGridY] {um $position}]
}

proc spread_pins {pins layer edge from to} {
  global die_width die_height pin_length
  set tracks [track_positions $layer x]
  set width [[[ord::get_db_tech] findLayer $layer] getWidth]
  set step [expr {($to - $from) / max(1, [llength $pins] - 1)}]
  set index 0
  set last -1
  foreach pin $pins {
    set wanted [expr {$from + $index * $step}]
    set track [lsearch -sorted -real -bisect $tracks $wanted]
    if {$track <= $last} {
      set track [expr {$last + 2}]
    }
    set last $track
    set x [lindex $tracks $track]
    set y [expr {$edge eq "north" ? $die_height - $pin_length / 2 : $pin_length / 2}]
    place_pin -pin_name $pin -layer $layer -location [list $x $y] -pin_size [list [um $width] $pin_length]
    incr index
  }
}

proc bits {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# NORTH EDGE
# Crossbar data bits run west to east in bit order, and the beat's control fields and the credit
# release sit at the middle, above the input port. The configuration bus and reset take the
# west end, near the register port of the top.
set middle [expr {$die_width / 2}]
set clearance 1.0
set north_west [concat \
  [bits scan_in 2] scan_en rst cfg_in_valid [bits cfg_in_data 8] cfg_out_valid [bits cfg_out_data 8] \
  [lrange [bits xbar_data 256] 0 127] \
  xbar_valid xbar_sop xbar_eop [bits xbar_len 7] [bits xbar_class 2] [bits xbar_ready 3]]
set north_east [concat \
  [bits xbar_data_credits 5] [bits xbar_ingress_port 5] [bits xbar_ingress_seq 10] xbar_known xbar_fail \
  release_valid [bits release_port 5] [bits release_class 2] [bits release_data 5] \
  [lrange [bits xbar_data 256] 128 end] \
  [bits scan_out 2]]
spread_pins $north_west M5 north $clearance [expr {$middle - 0.5}]
spread_pins $north_east M5 north [expr {$middle + 0.5}] [expr {$die_width - $clearance}]

# SOUTH EDGE
# Egress data bits in bit order west to east, with the flit framing, the link inputs and the clock at
# the middle. The clock comes in from the top's trunk along the south strip, which runs east from the
# clock's entry at the block's south-west corner.
set south_west [concat \
  [lrange [bits egress_data 256] 0 127] \
  egress_valid egress_sof link_ready link_credit_valid [bits link_credit_class 2] [bits link_credit_hdr 8]]
set south_east [concat \
  [bits link_credit_data 12] link_ack_valid link_ack_nak [bits link_ack_seq 10] \
  [lrange [bits egress_data 256] 128 end]]
spread_pins $south_west M5 south $clearance [expr {$middle - 0.5}]
spread_pins clk_core M5 south $middle $middle
spread_pins $south_east M5 south [expr {$middle + 0.5}] [expr {$die_width - $clearance}]

# WEST AND EAST EDGES
# The verdict bus enters on the west edge and leaves on the east edge at the same height and layer,
# so that the top joins neighbours with straight wires. Lanes run north to south, each lane's valid,
# fail and sequence bits together, on every second track of M4 and M6 in the north zone.
# The pins are spread evenly over the zone's height. Packed into its upper 21 um, their straight
# wires held half of the M4 and M6 tracks there, and the detailed router left 28 markers on the
# tracker's verdict match below them after its last pass; spread, it routed the same flow with none
# after 17 passes (closure run 7).
set verdict_slots {}
foreach layer {M4 M6} {
  set tracks [track_positions $layer y]
  for {set index [expr {[llength $tracks] - 1}]} {$index >= 0} {incr index -2} {
    set y [lindex $tracks $index]
    if {$y < $die_height - $clearance && $y > $staging_top} {
      lappend verdict_slots [list $y $layer]
    }
  }
}
set verdict_slots [lsort -real -decreasing -index 0 $verdict_slots]
if {[llength $verdict_slots] < 384} {
  error "north zone holds [llength $verdict_slots] verdict pin slots, 384 needed"
}
set spread {}
for {set index 0} {$index < 384} {incr index} {
  lappend spread [lindex $verdict_slots [expr {$index * [llength $verdict_slots] / 384}]]
}
set slot 0
for {set lane 0} {$lane < 32} {incr lane} {
  set fields [concat valid\[$lane\] fail\[$lane\] [lrange [bits seq 320] [expr {10 * $lane}] [expr {10 * $lane + 9}]]]
  foreach field $fields {
    lassign [lindex $spread $slot] y layer
    set width [um [[[ord::get_db_tech] findLayer $layer] getWidth]]
    place_pin -pin_name verdict_in_$field -layer $layer -location [list [expr {$pin_length / 2}] $y] \
      -pin_size [list $pin_length $width]
    place_pin -pin_name verdict_out_$field -layer $layer -location [list [expr {$die_width - $pin_length / 2}] $y] \
      -pin_size [list $pin_length $width]
    incr slot
  }
}
puts [format "verdict pins from %.2f to %.2f um on %d of %d places" [lindex $spread 0 0] [lindex $spread end 0] \
  $slot [llength $verdict_slots]]

write_db $::env(PARTITION_DIR)/floorplan.odb
