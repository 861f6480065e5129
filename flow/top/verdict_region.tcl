# VERDICT REGION
# The verdict registers, their input port buffers and the gates between, and the inverters on their
# outputs, stand in the band's west end above the spine. Their 384 outputs then drop straight into
# the spine toward partition 0's west pins instead of running west along the band first, which
# overflowed the band's tracks there (top routing 2).

proc verdict_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc is_register {inst} {
  return [regexp {^(SDFH|DFFH)} [[$inst getMaster] getName]]
}

# From each verdict pin through its port buffer to the register, passing at most one gate (the
# valid lane's reset gate), then on to the inverter that each register output drives.
proc verdict_members {block} {
  set members {}
  foreach bterm [$block getBTerms] {
    if {![string match verdict_* [$bterm getName]]} {
      continue
    }
    foreach buffer [verdict_loads [$bterm getNet]] {
      lappend members $buffer
      foreach load [verdict_loads [output_net $buffer]] {
        if {[is_register $load]} {
          lappend members $load
        } else {
          lappend members $load
          foreach register [verdict_loads [output_net $load]] {
            if {[is_register $register]} {
              lappend members $register
            }
          }
        }
      }
    }
  }
  set registers {}
  foreach inst $members {
    if {[is_register $inst]} {
      lappend registers $inst
    }
  }
  set registers [lsort -unique $registers]
  foreach register $registers {
    foreach load [verdict_loads [output_net $register]] {
      if {[regexp {^(INV|BUF)} [[$load getMaster] getName]]} {
        lappend members $load
      }
    }
  }
  return [list [lsort -unique $members] $registers]
}

# The region is as wide as the spine. It spans the band's height and reaches down into the spine
# until its members fill 35% of it, so that every output drops straight into the spine. At half,
# the hold cells that the global-route stage adds to the verdict inputs (383) raised the region's
# fill, and the register port's west pins, which cross the region's top rows toward the band, found
# one track too few in 30 gcells there (top routing 3). Wider,
# over the channel beside partition 0, the bus's wires crowded the 3 um between the spine and the
# partition on their way down (top clock tree 4).
proc create_verdict_region {block spine} {
  lassign [verdict_members $block] members registers
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set width [expr {[$spine xMax] - [$spine xMin]}]
  set height [expr {max([$core yMax] - [$spine yMax], int(ceil($area / 0.35 * $dbu * $dbu / $width)))}]
  set height [expr {int(ceil(double($height) / $row_height)) * $row_height}]
  set region [odb::dbRegion_create $block verdict]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [$spine xMin] [expr {[$core yMax] - $height}] [$spine xMax] [$core yMax]
  set group [odb::dbGroup_create $region verdict]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "verdict region: %d cells (%d registers), %.1f um2 in %.2f x %.2f um" [llength $members] \
    [llength $registers] $area [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]
  return [lindex [$region getBoundaries] 0]
}

# The global placer does not take the region: with it, it sets the region's density below zero
# (GPL-0302) and diverges (GPL-0305). The members are placed without it, then drawn into the region
# with their order kept in both directions, spread evenly by rank so that the region fills evenly.
# Drawn in by position instead, the members of closure run 2's first top layout filled the region's
# west third to 82% and its east third to 12%.
proc rank_positions {values low span} {
  set order [lsort -integer -indices $values]
  set count [llength $values]
  set positions [lrepeat $count 0]
  set rank 0
  foreach index $order {
    lset positions $index [expr {$low + int(double($rank) / max(1, $count - 1) * $span)}]
    incr rank
  }
  return $positions
}

proc gather_verdict_region {} {
  set block [ord::get_db_block]
  set box [lindex [[$block findRegion verdict] getBoundaries] 0]
  set members [[$block findGroup verdict] getInsts]
  set width [tcl::mathfunc::max {*}[lmap inst $members {[$inst getMaster] getWidth}]]
  set height [[[lindex $members 0] getMaster] getHeight]
  set xs [rank_positions [lmap inst $members {lindex [$inst getLocation] 0}] [$box xMin] [expr {[$box getDX] - $width}]]
  set ys [rank_positions [lmap inst $members {lindex [$inst getLocation] 1}] [$box yMin] [expr {[$box getDY] - $height}]]
  foreach inst $members x $xs y $ys {
    $inst setLocation $x $y
  }

  # Other cells that the placer put there move east of the region, spread over the 100 um east of
  # it in their order. Moved to the region's east edge, 497 cells piled up there and the band's rows
  # beside it filled to 86%, and the global route overflowed 161 gcells there (closure run 2, first
  # top layout). Drawing every band cell from 250 um east of the region into the part east of it
  # instead moved the register port's cells away from its west pins, and the global route kept 16
  # gcells over capacity by a track, at 38 um and in the first channel (third top layout).
  set spread [expr {100 * [$block getDbUnitsPerMicron]}]
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      $inst setLocation [expr {[$box xMax] + int(double($x - [$box xMin]) / [$box getDX] * $spread)}] $y
      incr moved
    }
  }
  puts "verdict region: $moved other cells spread over the $spread units east of it"
}

# Cells added by the tree and by repair join no group, and the legalizer would move those placed
# inside the region out of it. A cell standing there joins the group before legalization if it
# drives a member or is driven by members alone, repeated so that a new chain joins as a whole.
# Other cells there are moved out.
proc member_wired {inst group} {
  set inputs 0
  set driven 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[$load getInst] getGroup] eq $group} {
          return 1
        }
      }
    } elseif {[$iterm isInputSignal]} {
      incr inputs
      foreach source [$net getITerms] {
        if {[$source isOutputSignal] && [[$source getInst] getGroup] eq $group} {
          incr driven
          break
        }
      }
    }
  }
  return [expr {$inputs > 0 && $driven == $inputs}]
}

proc join_verdict_region {} {
  set block [ord::get_db_block]
  set region [$block findRegion verdict]
  if {$region eq "NULL"} {
    return
  }
  set box [lindex [$region getBoundaries] 0]
  set group [$block findGroup verdict]
  set candidates {}
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      lappend candidates $inst
    }
  }
  set joined 0
  set changed 1
  while {$changed} {
    set changed 0
    set left {}
    foreach inst $candidates {
      if {[member_wired $inst $group]} {
        $group addInst $inst
        incr joined
        set changed 1
      } else {
        lappend left $inst
      }
    }
    set candidates $left
  }
  puts "verdict region: $joined new cells joined, [llength $candidates] others left to the legalizer"
}

# VERDICT INPUT DELAYS
# The verdict pins have a minimum input delay of 0 from the mean clock arrival, so their hold at FF
# is short by the 5% derates on the clock paths to the reference register and to the verdict
# register, 30 to 50 ps on global routes. Hold repair answered with an HB4xp67 at the tree stage
# and a second one at global route on each input, 377 ps at SS where setup allowed about 200 ps,
# and 573 of them crowded the band's west end, where most router markers stood (top routing 5).
# Each input instead gets delay cells after its port buffer, at its register, sized on the global
# routes: the smallest cell, or pair of cells, that leaves the hold margin and keeps the setup
# margin. The path's cells and nets are then kept from the repairs, and the legalization and
# incremental route after the next repair take them in.
proc add_delay_cell {net name master} {
  lassign [[lindex [verdict_loads $net] 0] getLocation] x y
  # insert_buffer appends a number to the names that it is given, and its legalizer call crashed
  # (Opendp::pointOffMacro) until the session had run detailed_placement once.
  set cell [insert_buffer -buffer_cell $master -net [get_nets [$net getName]] -buffer_name $name \
    -net_name ${name}_net -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]
  return [[ord::get_db_block] findInst [get_full_name $cell]]
}

# Each round moves the last cell of every chain still short of the hold margin one size up, or adds
# a second cell once the first is the largest. A size step that takes setup below its margin is
# undone, and that chain stays. A second cell stays even where setup then falls below its margin,
# and it is counted.
proc grow_verdict_delays {chains hold_margin setup_margin} {
  set sizes {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
  set open [dict keys $chains]
  while {[llength $open]} {
    set next {}
    foreach buffer $open {
      set cells [dict get $chains $buffer]
      set pin [get_pins [[lindex $cells 0] getName]/A]
      if {[get_property $pin slack_min] >= $hold_margin} {
        continue
      }
      set last [lindex $cells end]
      set size [lsearch $sizes [[$last getMaster] getName]]
      if {$size < [llength $sizes] - 1} {
        replace_cell [get_cells [$last getName]] [lindex $sizes [expr {$size + 1}]]
        if {[get_property $pin slack_max] < $setup_margin} {
          replace_cell [get_cells [$last getName]] [lindex $sizes $size]
          continue
        }
      } elseif {[llength $cells] == 1} {
        dict lappend chains $buffer [add_delay_cell [output_net $last] verdict_hold [lindex $sizes 0]]
        if {[get_property $pin slack_max] < $setup_margin} {
          continue
        }
      } else {
        continue
      }
      lappend next $buffer
    }
    set open $next
  }
  return $chains
}

# The chains' cells and the nets between them are kept from the repairs, and the chains are counted.
# Their supply pins are connected first, because global_connect passes over cells marked dont_touch
# (1,520 supply pins on no net in top routing 6's sign-off). The net from a chain's last cell to its
# loads stays free: setup repair swaps the inputs of the gates on it, and on a dont_touch net it
# stopped the top's global-route stage (ODB-0372, on partition routing 9's views).
proc keep_verdict_delays {chains hold_margin setup_margin} {
  global_connect
  set counts [dict create]
  set short 0
  set tight 0
  dict for {buffer cells} $chains {
    set pin [get_pins [[lindex $cells 0] getName]/A]
    if {[get_property $pin slack_min] < $hold_margin} {
      incr short
    }
    if {[get_property $pin slack_max] < $setup_margin} {
      incr tight
    }
    [[$buffer findITerm A] getNet] setDoNotTouch 1
    $buffer setDoNotTouch 1
    [output_net $buffer] setDoNotTouch 1
    foreach cell $cells {
      dict incr counts [[$cell getMaster] getName]
      $cell setDoNotTouch 1
    }
    foreach cell [lrange $cells 0 end-1] {
      [output_net $cell] setDoNotTouch 1
    }
  }
  puts "verdict input delays: [dict size $chains] inputs, [join [lmap {master count} $counts {format "%d %s" $count $master}] {, }]; $short short of the $hold_margin ps hold margin, $tight below the $setup_margin ps setup margin"
}

proc size_verdict_delays {hold_margin setup_margin} {
  set block [ord::get_db_block]
  detailed_placement
  set chains [dict create]
  foreach bterm [$block getBTerms] {
    if {![string match verdict_* [$bterm getName]]} {
      continue
    }
    set buffer [lindex [verdict_loads [$bterm getNet]] 0]
    dict set chains $buffer [list [add_delay_cell [output_net $buffer] verdict_hold HB1xp67_ASAP7_75t_R]]
  }
  keep_verdict_delays [grow_verdict_delays $chains $hold_margin $setup_margin] $hold_margin $setup_margin
}

# On the routed database the chains are found again, freed for their own sizing, and grown on
# extracted wires where hold still falls short.
proc resize_verdict_delays {hold_margin setup_margin} {
  set block [ord::get_db_block]
  set chains [dict create]
  foreach bterm [$block getBTerms] {
    if {![string match verdict_* [$bterm getName]]} {
      continue
    }
    set buffer [lindex [verdict_loads [$bterm getNet]] 0]
    set cells {}
    set net [output_net $buffer]
    while {[llength [set loads [verdict_loads $net]]] == 1 && [string match verdict_hold* [[lindex $loads 0] getName]]} {
      set cell [lindex $loads 0]
      $cell setDoNotTouch 0
      $net setDoNotTouch 0
      lappend cells $cell
      set net [output_net $cell]
    }
    $net setDoNotTouch 0
    if {![llength $cells]} {
      error "verdict input [$bterm getName] has no delay cell"
    }
    dict set chains $buffer $cells
  }
  keep_verdict_delays [grow_verdict_delays $chains $hold_margin $setup_margin] $hold_margin $setup_margin
}
