read_db $::env(TOP_SCAN_INPUT)

# LIBERTY AT SS
source $::env(TOP_PLATFORM)/liberty_suppressions.tcl
set libraries $::env(TOP_PLATFORM)/lib/NLDM
foreach flavour {LVT RVT SLVT} {
  foreach file [list AO_${flavour}_SS_nldm_211120.lib.gz INVBUF_${flavour}_SS_nldm_220122.lib.gz \
                  OA_${flavour}_SS_nldm_211120.lib.gz SIMPLE_${flavour}_SS_nldm_211120.lib.gz \
                  SEQ_${flavour}_SS_nldm_220123.lib] {
    read_liberty $libraries/asap7sc7p5t_$file
  }
}
read_liberty $::env(TOP_PARTITION_LIB_SLOW)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SOURCE PORTS
# A pin's source is found by walking back from its net through clock gates, buffers and inverters
# to an input port.
proc source_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is driven through $master"
    }
  }
  error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no source port"
}

# SCAN FLOPS BY CLOCK
set flops [dict create clk_core {} clk_reg {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    error "[$inst getName] has its scan input connected already"
  }
  if {[source_port [$inst findITerm SE]] ne "scan_en"} {
    error "[$inst getName] takes its scan enable from another port than scan_en"
  }
  set clock [source_port [$inst findITerm CLK]]
  if {![dict exists $flops $clock]} {
    error "[$inst getName] is clocked from $clock"
  }
  set box [$inst getBBox]
  dict lappend flops $clock [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}
puts "scan stitch: [llength [dict get $flops clk_core]] clk_core and [llength [dict get $flops clk_reg]] clk_reg scan flops"

# PARTITIONS, WEST TO EAST
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions [list [[$inst getBBox] xMin] $inst]
  }
}
set partitions [lmap entry [lsort -integer -index 0 $partitions] {lindex $entry 1}]
if {[llength $partitions] != 8} {
  error "[llength $partitions] partitions found"
}

# The RTL already runs each partition's scan_out into the next one's scan_in.
for {set chain 0} {$chain < 2} {incr chain} {
  foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
    if {[[$west findITerm "scan_out\[$chain\]"] getNet] ne [[$east findITerm "scan_in\[$chain\]"] getNet]} {
      error "[$west getName] scan_out\[$chain\] does not reach [$east getName] scan_in\[$chain\]"
    }
  }
}

# CHAIN ORDER
# A chain's top flops form a segment that starts and ends at its west end, since the scan pins and
# partition 0 lie at the west end of the band. It runs east through the north half of its flops and
# back west through the south half, each half in columns of about eight flops taken down and up in
# turn.
proc out_and_back {flops} {
  set by_y [lsort -integer -index 1 $flops]
  set middle [expr {[llength $by_y] / 2}]
  set order {}
  foreach half [list [lrange $by_y $middle end] [lrange $by_y 0 [expr {$middle - 1}]]] direction {-increasing -decreasing} {
    set cells [lsort -integer $direction -index 0 $half]
    set count [llength $cells]
    set columns [expr {max(1, $count / 8)}]
    for {set column 0} {$column < $columns} {incr column} {
      set group [lrange $cells [expr {$column * $count / $columns}] [expr {($column + 1) * $count / $columns - 1}]]
      if {$column % 2 == 0} {
        set group [lsort -integer -decreasing -index 1 $group]
      } else {
        set group [lsort -integer -increasing -index 1 $group]
      }
      lappend order {*}$group
    }
  }
  return $order
}

# The clk_core flops are split at their median x, the west half for chain 0 and the east half for
# chain 1, so that chain 0 stays in the west half of the band and only chain 1 runs its full length.
set core_flops [lsort -integer -index 0 [dict get $flops clk_core]]
set core_count [llength $core_flops]
set segments [list \
  [out_and_back [lrange $core_flops 0 [expr {$core_count / 2 - 1}]]] \
  [out_and_back [lrange $core_flops [expr {$core_count / 2}] end]] \
  [out_and_back [dict get $flops clk_reg]]]

# SYNCHRONIZER FIRST STAGES
# A segment that ends on a synchronizer's first stage puts a port or partition pin load on it,
# which breaks the synchronizer's rule in the crossing check. Such a flop trades places with the
# last one before it that is not a first stage.
set first_stage_patterns {*sync*/meta*}
set moved 0
for {set chain 0} {$chain < 3} {incr chain} {
  set order [lindex $segments $chain]
  if {[llength $order] == 0} {
    error "chain $chain has no top flops"
  }
  set end [expr {[llength $order] - 1}]
  set position $end
  while {$position >= 0} {
    set name [[lindex $order $position 2] getName]
    set first_stage 0
    foreach pattern $first_stage_patterns {
      if {[string match $pattern $name]} {
        set first_stage 1
      }
    }
    if {!$first_stage} {
      break
    }
    incr position -1
  }
  if {$position < 0} {
    error "chain $chain holds only synchronizer first stages"
  }
  if {$position != $end} {
    set last [lindex $order $end]
    lset order $end [lindex $order $position]
    lset order $position $last
    lset segments $chain $order
    incr moved
  }
}
puts "scan stitch: $moved chain ends moved off a synchronizer first stage"

# STITCHING
# Chains 0 and 1 enter after their port buffers, where partition 0's scan input sat, and leave the
# top flops into partition 0. Chain 2 is a new load on scan_in[2], which the RTL leaves unread.
proc centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set first_partition [lindex $partitions 0]
set last_partition [lindex $partitions end]
for {set chain 0} {$chain < 3} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan_in\[$chain\] or scan_out\[$chain\] is missing"
  }
  if {$chain < 2} {
    set partition_in [$first_partition findITerm "scan_in\[$chain\]"]
    set net [$partition_in getNet]
    $partition_in disconnect
  } else {
    set net [$scan_in getNet]
  }
  lassign [centre $scan_in] x y
  set wire 0
  foreach flop [lindex $segments $chain] {
    lassign $flop flop_x flop_y inst
    [$inst findITerm SI] connect $net
    set wire [expr {$wire + abs($flop_x - $x) + abs($flop_y - $y)}]
    set x $flop_x
    set y $flop_y
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
      [$inst findITerm QN] connect $net
    }
  }
  if {$chain < 2} {
    $partition_in connect $net
    foreach partition $partitions {
      lassign [centre [$partition findITerm "scan_in\[$chain\]"]] in_x in_y
      set wire [expr {$wire + abs($in_x - $x) + abs($in_y - $y)}]
      lassign [centre [$partition findITerm "scan_out\[$chain\]"]] x y
    }
    set net [[$last_partition findITerm "scan_out\[$chain\]"] getNet]
  }

  # The RTL ties scan_out low. The constant reaches the port through buffers from a tie cell,
  # whose load is moved to the chain's end.
  set port_net [$scan_out getNet]
  set tie_load ""
  while {$tie_load eq ""} {
    set driver ""
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "scan_out\[$chain\] has no driver"
    }
    set driver_inst [$driver getInst]
    set driver_master [[$driver_inst getMaster] getName]
    set input [$driver_inst findITerm A]
    if {![string match BUF* $driver_master] || $input eq "NULL"} {
      error "scan_out\[$chain\] is driven by $driver_master, not by a buffer from a tie cell"
    }
    set input_net [$input getNet]
    foreach iterm [$input_net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        set tie_load $input
        set tie_inst [$iterm getInst]
      }
    }
    set port_net $input_net
  }
  set tie_net [$tie_load getNet]
  $tie_load disconnect
  $tie_load connect $net
  if {[llength [$tie_net getITerms]] == 1} {
    odb::dbInst_destroy $tie_inst
    odb::dbNet_destroy $tie_net
  }
  lassign [centre $tie_load] out_x out_y
  set wire [expr {$wire + abs($out_x - $x) + abs($out_y - $y)}]

  set order [lindex $segments $chain]
  set through [expr {$chain < 2 ? ", then partitions 0 to 7" : ""}]
  puts [format "scan chain %d: %d top flops from %s to %s%s, about %.0f um of wire at the top" $chain [llength $order] \
    [[lindex $order 0 2] getName] [[lindex $order end 2] getName] $through [expr {double($wire) / $dbu}]]
}

# SCAN_IN[2] PORT BUFFER
# The placement buffers every port that has a load, and scan_in[2] had none. Its buffer is the only
# new cell, and legalization moves no more than a neighbour or two to make room for it.
insert_buffer -buffer_cell $::env(TOP_PORT_BUFFER) -net {scan_in[2]} -buffer_name scan_in_2_input
source $::env(PROJECT_ROOT)/flow/top/verdict_region.tcl
join_verdict_region
detailed_placement
check_placement -verbose

write_db $::env(TOP_SCAN_OUTPUT)

# TIMING AT SS
# The scan inputs add load to every flop output, which the functional timing must absorb. The nets
# from partition 7 back to the west pins, and chain 1's runs across the west half, are left without
# repeaters for the repair after the tree.
read_sdc $::env(TOP_SDC)
source $::env(TOP_PLATFORM)/setRC.tcl
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators
