source $::env(PROJECT_ROOT)/flow/partition/libraries.tcl

# The session takes the thread count that make gives it.
if {[info exists ::env(NUM_CORES)]} {
  set_thread_count $::env(NUM_CORES)
}

# CORNERS
# Setup is repaired at SS and hold at FF, both in this session.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast
foreach corner {slow fast} tag {SS FF} {
  foreach file [shift_liberty_files $tag $::env(PARTITION_DIR)/liberty] {
    read_liberty -corner $corner $file
  }
}

set input scanned.odb
if {[info exists ::env(CTS_INPUT)] && $::env(CTS_INPUT) ne ""} {
  set input $::env(CTS_INPUT)
}
read_db $::env(PARTITION_DIR)/$input

set sdc $::env(PROJECT_ROOT)/constraints/egress_partition.func.sdc
read_sdc $sdc
set_parasitic_estimates

# The platform's weak cells stay out of the repairs, but its delay cells (HB*xp67) are freed for
# hold repair.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
unset_dont_use {HB*xp67_ASAP7*}

set block [ord::get_db_block]
set cells_placed [llength [$block getInsts]]
set clock_net [[$block findBTerm clk_core] getNet]

# MACRO CLOCK PINS
# The tree builder puts macros on a tree of their own, balanced apart from the registers that they
# exchange data with. Their clock pins are taken off the net here and joined to the register tree
# once it is built.
set macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_clock_pins $iterm
  }
}
foreach iterm $macro_clock_pins {
  $iterm disconnect
}
puts "macro clock pins off the tree: [llength $macro_clock_pins]"

# CLOCK GATES
# Each gate drives the root of its own subtree, so its delay is in every gated register's insertion.
# The wrapper's ICGx1 in RVT is swapped for the faster SLVT ICGx2 with the same pins.
set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICGx1_* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr gates
  }
}
puts "clock gates swapped to [$gate_master getName]: $gates"

# CLOCK TREE
# The clock pin is at the middle of the south edge and the sinks reach 225 um north of it. The
# partition's share of insertion is 200 ps, so every tree buffer is a strong SLVT one. The root is
# no larger, because the clock pin's load sets the slew that the top's driver gives it.
# Clusters are held to 40 um, since leaves of up to 84 um took two repair buffers in series and ran
# 70 ps behind the mean (partition routing 4).
set tree_buffer BUFx12f_ASAP7_75t_SL
set start [clock seconds]
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_SL \
  -buf_list $tree_buffer \
  -sink_clustering_enable \
  -sink_clustering_max_diameter 40 \
  -repair_clock_nets
puts "clock tree [expr {[clock seconds] - $start}] s"
set cells_tree [llength [$block getInsts]]

# REGISTER TREE LEAVES
# Leaves are the nets driven by tree buffers, ahead of any clock gate, that clock registers.
proc register_leaves {clock_net} {
  set leaves {}
  set pending [list $clock_net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[regexp {^BUF} [$master getName]]} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } elseif {[regexp {^SDFH|^DFF} [$master getName]]} {
        incr registers
      }
    }
    if {$registers > 0 && $net ne $clock_net} {
      lappend leaves $net
    }
  }
  return $leaves
}
set leaves [register_leaves $clock_net]
puts "register tree leaves: [llength $leaves]"

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "[$net getName] has no driver"
}

# MACROS ONTO THE TREE
# Each macro gets a buffer of its own beside its clock pin, fed from the net that feeds the nearest
# leaf buffer. The macro is then one buffer below that net, as the registers of the leaf are, and
# its 25 fF clock pins load no leaf.
set macros [dict create]
foreach iterm $macro_clock_pins {
  dict lappend macros [[$iterm getInst] getName] $iterm
}
set index 0
dict for {macro pins} $macros {
  lassign [lrange [[lindex $pins 0] getAvgXY] 1 2] pin_x pin_y
  set nearest ""
  foreach net $leaves {
    lassign [[driver $net] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set leaf $net
    }
  }
  set feed [[[driver $leaf] findITerm A] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $tree_buffer] clkbuf_macro_$index]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    $pin connect $net
  }
  puts [format "%s: %d clock pins on %s, fed from %s" $macro [llength $pins] [$buffer getName] [$feed getName]]
  incr index
}

# The tree builder leaves some leaves of the tracker's gated clocks 50 to 84 um from their
# registers, which gave up to 92.5 ps of clock-pin slew at TT against 60 ps (partition routing 3),
# so clock wires longer than 45 um get a buffer.
# Only the tree's own buffer is offered, because the repair took a BUFx2 on a gated leaf of the
# register block, whose registers then stood 70.7 ps after the mean at SS (partition routing 7).
# The delay cells are barred too: with only the other buffers barred, it took HB1xp67 on the
# clock pin's wire.
estimate_parasitics -placement
set_dont_use {BUF* HB*}
unset_dont_use $tree_buffer
repair_clock_nets -max_wire_length 45
unset_dont_use {BUF* HB*}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
unset_dont_use {HB*xp67_ASAP7*}

# CLOCK PIN DRIVER
# The tree's root buffer stands near the sinks' centre, about 100 um north of the clock pin, and
# repair_clock_nets splits that wire with small buffers (three in partition routing 5). They are
# taken out again, and one strong buffer beside the pin drives the whole wire, so the top's driver
# sees one input pin and no long wire.
proc input_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}
set root_repair {}
set net $clock_net
while {1} {
  set pins [input_pins $net]
  if {[llength $pins] != 1} {
    break
  }
  set inst [[lindex $pins 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]] || [string match clkbuf* [$inst getName]]} {
    break
  }
  lappend root_repair [$inst getName]
  set net [[$inst findITerm Y] getNet]
}
puts "repair buffers on the clock pin's net: [llength $root_repair] ($root_repair)"
if {[llength $root_repair]} {
  remove_buffers [get_cells $root_repair]
}
set clock_net [[$block findBTerm clk_core] getNet]
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set pin_driver [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL] clkbuf_pin]
set driver_width [[$pin_driver getMaster] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
$pin_driver setLocation [expr {([$pin_box xMin] + [$pin_box xMax] - $driver_width) / 2}] \
  [expr {[[$block getCoreArea] yMin] + $row_height}]
$pin_driver setPlacementStatus PLACED
set pin_loads [input_pins $clock_net]
set root_net [odb::dbNet_create $block clknet_pin]
$root_net setSigType CLOCK
[$pin_driver findITerm A] connect $clock_net
[$pin_driver findITerm Y] connect $root_net
foreach iterm $pin_loads {
  $iterm disconnect
  $iterm connect $root_net
}
puts "clock pin driver [$pin_driver getName] drives [llength $pin_loads] pins"

# PROPAGATED CLOCKS
# With the tree built, the SDC gives the port budgets against the mean clock arrival at the
# registers, as a reference pin, which it takes from the arrivals at the time it is read: so the
# tree's wires are estimated first.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $sdc

# LEAF BALANCE
# Three quarters of the registers sit behind clock gates, and the ungated leaves next to the clock
# pin came out 65 ps ahead of the mean (partition routing 4). An ungated leaf more than half a
# buffer ahead of the registers' median arrival at SS gets a buffer ahead of its driver, and the
# leaves are measured again, for at most ten rounds.
# The long-wire repair above splits some leaves, so the leaves are found again. A leaf split that
# way hangs below another leaf, and a buffer ahead of the upper one delays the lower one too. So a
# round gives a buffer only to early leaves with no early leaf above them, and the lower ones are
# measured again in the next round. Buffered in the same round as the leaves above them, such
# leaves ended up to 100 ps after the median on extracted wires (u_flit_assembler/marker_shift[3],
# eight buffers on its way from three nested leaves, 368.6 ps against 267.5 ps at SS), and the
# registers after them failed the port-register skew (closure run 7's trial on the spread pins).
set leaves [register_leaves $clock_net]
proc leaf_arrival {net} {
  set sum 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^SDFH|^DFF} [[[$iterm getInst] getMaster] getName]]} {
      set name [string map {[ \\[ ] \\]} [string map {\\ {}} [[$iterm getInst] getName]]]
      set sum [expr {$sum + [get_property [get_pins $name/CLK] arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}
set arrivals {}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == CLK"] {
  lappend arrivals [get_property $pin arrival_max_rise]
}
set arrivals [lsort -real $arrivals]
set goal [lindex $arrivals [expr {[llength $arrivals] / 2}]]
set balance_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]
set balance_step 12.0
set balance_buffers 0
proc early_above {net early_names clock_net} {
  set above [[[driver $net] findITerm A] getNet]
  while {$above ne "NULL" && $above ne $clock_net} {
    if {[dict exists $early_names [$above getName]]} {
      return 1
    }
    set feed ""
    foreach iterm [$above getITerms] {
      if {[$iterm isOutputSignal]} {
        set feed [[$iterm getInst] findITerm A]
      }
    }
    if {$feed eq "" || $feed eq "NULL"} {
      return 0
    }
    set above [$feed getNet]
  }
  return 0
}
for {set round 0} {$round < 10} {incr round} {
  set early {}
  set early_names [dict create]
  foreach net $leaves {
    if {[leaf_arrival $net] < $goal - $balance_step / 2} {
      lappend early $net
      dict set early_names [$net getName] 1
    }
  }
  if {![llength $early]} {
    break
  }
  set nested 0
  foreach net $early {
    if {[early_above $net $early_names $clock_net]} {
      incr nested
      continue
    }
    set leaf_buffer [driver $net]
    set input [$leaf_buffer findITerm A]
    set feed [$input getNet]
    set buffer [odb::dbInst_create $block $balance_master clkbuf_balance_$balance_buffers]
    $buffer setLocation {*}[$leaf_buffer getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    set balanced [odb::dbNet_create $block clknet_balance_$balance_buffers]
    $balanced setSigType CLOCK
    [$buffer findITerm Y] connect $balanced
    $input disconnect
    $input connect $balanced
    incr balance_buffers
  }
  estimate_parasitics -placement
  puts [format "leaf balance round %d: %d leaves more than %.1f ps ahead of the median %.1f ps, %d of them below another" \
    $round [llength $early] [expr {$balance_step / 2}] $goal $nested]
}
puts "leaf balance: $balance_buffers buffers"
set cells_clock [llength [$block getInsts]]

puts "after the tree"
foreach scene {slow fast} {
  report_checks -path_delay min_max -scenes $scene -format slack_only -digits 1
}

# TIMING REPAIR
# The hold margin covers the difference between the partition timed alone and within the top
# (4 to 6 ps) and the step from placement estimates to extracted wires.
set start [clock seconds]
repair_timing -setup -setup_margin 10
set cells_setup [llength [$block getInsts]]
puts "setup repair [expr {[clock seconds] - $start}] s"

# The verdict registers hang on the feedthrough buffers' outputs, which drive the east pins too. A
# hold buffer on such a net would delay the hop as well, so
# repair_timing gives up there (RSZ-0064) and leaves the endpoints behind it unrepaired. Each
# such net first gets a delay cell of its own in front of its register data pins, which takes
# the registers' hold off the hop and leaves repair a net of their own. The cell is made in
# odb, because insert_buffer crashes on a single load pin. It is the smallest delay cell, and repair
# adds to it where hold needs more. An HB2xp67 there took 113.6 ps at SS and left 4 registers 22.7 ps
# short of setup with 59.5 ps of hold to spare at FF (partition routing 8).
proc register_data_pins {net} {
  set data_pins {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] eq "D"
        && [string match SDFH* [get_property [$pin instance] ref_name]]} {
      lappend data_pins [sta::sta_to_db_pin $pin]
    }
  }
  return $data_pins
}
set delay_master [[ord::get_db] findMaster HB1xp67_ASAP7_75t_L]
set split 0
foreach net [get_nets -quiet {verdict_in_* verdict_out_*}] {
  set data_pins [register_data_pins $net]
  if {![llength $data_pins]} {
    continue
  }
  set delay [odb::dbInst_create $block $delay_master verdict_hold_$split]
  $delay setLocation {*}[lrange [[lindex $data_pins 0] getAvgXY] 1 2]
  $delay setPlacementStatus PLACED
  set branch [odb::dbNet_create $block verdict_hold_net_$split]
  [$delay findITerm A] connect [sta::sta_to_db_net $net]
  [$delay findITerm Y] connect $branch
  foreach iterm $data_pins {
    $iterm disconnect
    $iterm connect $branch
  }
  incr split
}
puts "port nets split ahead of their registers: $split"
estimate_parasitics -placement

set start [clock seconds]
repair_timing -hold -hold_margin 10 -max_buffer_percent 40

# SHIFT MODE HOLD
# The shift SDC sets the same clock and every port again, so it is read over the functional one,
# whose case analysis on scan_en is lifted. The data pins' hold is the same in both modes and was
# repaired above against the functional setup, so this session leaves them out, and repair reaches
# the scan inputs and the scan enable only.
read_sdc $::env(PROJECT_ROOT)/constraints/egress_partition.shift.sdc
unset_case_analysis [get_ports scan_en]
set data_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == D"]
set_false_path -hold -to $data_pins
estimate_parasitics -placement
puts "shift mode before repair"
report_checks -path_delay min -scenes fast -format slack_only -digits 1
repair_timing -hold -hold_margin 10 -max_buffer_percent 40
unset_path_exceptions -hold -to $data_pins
read_sdc $sdc
set cells_hold [llength [$block getInsts]]
set hold_buffers [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] *hold*]]
puts "hold repair [expr {[clock seconds] - $start}] s"

# DETAILED PLACEMENT
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(PARTITION_DIR)/cts.odb

# TIMING AFTER THE TREE
estimate_parasitics -placement
puts [format "cells: placed %d, clock tree %d, setup repair %d, hold repair %d (%d named hold)" \
  $cells_placed [expr {$cells_clock - $cells_placed}] [expr {$cells_setup - $cells_clock}] \
  [expr {$cells_hold - $cells_setup}] $hold_buffers]
report_design_area
foreach scene {slow fast} {
  puts "corner $scene"
  report_checks -path_delay min_max -scenes $scene -format slack_only -digits 1
}
report_tns -max -digits 1
report_tns -min -digits 1
report_checks -path_delay max -scenes slow -group_path_count 5 -format end -digits 1
report_checks -path_delay min -scenes fast -group_path_count 5 -format end -digits 1
report_clock_skew -scenes slow -digits 1
report_clock_skew -scenes fast -digits 1
