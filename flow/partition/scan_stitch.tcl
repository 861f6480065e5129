source $::env(PROJECT_ROOT)/flow/partition/libraries.tcl

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
read_libraries SS
read_db $::env(PARTITION_DIR)/placed.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    error "[$inst getName] has its scan input connected already"
  }
  set box [$inst getBBox]
  lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}
set flop_count [llength $flops]
if {$flop_count < 2} {
  error "$flop_count scan flops found"
}

# CHAIN ORDER
# The west half of the flops forms chain 0 and the east half chain 1. Each half is cut into an even
# number of columns that hold equal counts, run down the first column and up the next, so that both
# ends of every chain lie at the north edge next to the scan pins.
set chain_count 2
set columns 8
set by_x [lsort -integer -index 0 $flops]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  set half [lrange $by_x $first $last]
  set half_count [llength $half]
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set cells [lrange $half [expr {$column * $half_count / $columns}] [expr {($column + 1) * $half_count / $columns - 1}]]
    if {$column % 2 == 0} {
      set cells [lsort -integer -decreasing -index 1 $cells]
    } else {
      set cells [lsort -integer -increasing -index 1 $cells]
    }
    lappend order {*}$cells
  }
  lappend chains $order
}

# SYNCHRONIZER FIRST STAGES
# A chain that ends on a synchronizer's first stage puts a port load on it, which breaks the
# synchronizer's rule in the crossing check. Such a flop trades places with the last one before it
# that is not a first stage.
set first_stage_patterns {*sync*/meta*}
set moved 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]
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
    lset chains $chain $order
    incr moved
  }
}
puts "scan stitch: $moved chain ends moved off a synchronizer first stage"

# STITCHING
# SDFH has only an inverted output, so every flop inverts the chain.
proc pin_centre {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan_in\[$chain\] or scan_out\[$chain\] is missing"
  }
  set net [$scan_in getNet]
  lassign [pin_centre $scan_in] x y
  set wire 0
  foreach flop [lindex $chains $chain] {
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

  # The RTL ties scan_out low. The constant reaches the port through buffers from a tie cell,
  # whose load is moved to the chain's last flop.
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
  lassign [pin_centre $scan_out] out_x out_y
  set wire [expr {$wire + abs($out_x - $x) + abs($out_y - $y)}]

  set order [lindex $chains $chain]
  puts [format "scan chain %d: %d flops from %s to %s, about %.0f um of wire" $chain [llength $order] \
    [[lindex $order 0 2] getName] [[lindex $order end 2] getName] [expr {double($wire) / $dbu}]]
}

# Stitching moves no cell, so the detailed placement stands as it was.
check_placement -verbose

write_db $::env(PARTITION_DIR)/scanned.odb

# TIMING AT SS
# The scan inputs add load to every flop output, which the functional timing must absorb.
read_sdc $::env(PROJECT_ROOT)/constraints/egress_partition.func.sdc
set_parasitic_estimates
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
