# SRAM PIN ENDS
# The fakeram's signal pins are 24 nm squares at the macro's edge, and 35 of them stand on the same
# M4 track as a supply pin that starts 48 nm from that edge, under the partition's 120 nm bar; others
# stand on the next track, where the bar reaches 12 nm into their height. The router's M4 wire to
# such a pin ends at the pin's centre with no extension, 12 nm from the edge, so its end stands 36 nm
# from the bar's, against the deck's 40 nm tip-to-tip spacing (M4.S.2, 200 markers at the top in
# closure runs 1 and 3). Each such wire end is drawn back to 44 nm from the supply shape, which
# leaves it 4 nm over the pin. A via's M4 pad at the pin is neither moved nor checked: two VIA45 pads
# a partition, on M5's track 14 nm outside the macro, stand 39 nm from a bar once the wire end beside
# them is drawn back (2 markers at the top in closure run 4).

source [file join [file dirname [info script]] macro_box.tcl]

# The supply net's M4 shapes over each block instance: the macros' supply pins and the grid's bars
# over them, which stand 12 nm beyond the pins on both sides (flow/partition/pdn.tcl), so that a
# signal pin on the next track up or down faces a bar over 12 nm of its height.
proc supply_boxes {inst} {
  set box [$inst getBBox]
  set boxes {}
  foreach name {VDD VSS} {
    foreach mpin [[[$inst getMaster] findMTerm $name] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq "M4"} {
          lappend boxes [macro_box $inst $shape]
        }
      }
    }
    foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox getTechLayer] eq "NULL" || [[$sbox getTechLayer] getName] ne "M4"} {
          continue
        }
        if {[$sbox xMax] > [$box xMin] && [$sbox xMin] < [$box xMax] && [$sbox yMax] > [$box yMin]
            && [$sbox yMin] < [$box yMax]} {
          lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
  }
  return $boxes
}

# Each signal pin of a block that faces a supply shape of the block along its M4 track, within
# 100 nm: a list of {net pin_box supply_box}.
proc shared_track_pins {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set supplies [supply_boxes $inst]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
          if {[$shape getTechLayer] eq "NULL" || [[$shape getTechLayer] getName] ne "M4"} {
            continue
          }
          lassign [macro_box $inst $shape] x1 y1 x2 y2
          foreach supply $supplies {
            lassign $supply sx1 sy1 sx2 sy2
            if {$sy1 < $y2 && $sy2 > $y1 && ($sx1 - $x2 < 100 && $sx1 >= $x2 || $x1 - $sx2 < 100 && $x1 >= $sx2)} {
              lappend found [list $net [list $x1 $y1 $x2 $y2] $supply]
            }
          }
        }
      }
    }
  }
  return $found
}

# The wire's elements, decoded: a list of {opcode values}.
# The decoder's getRect takes its results by reference, which the Tcl binding cannot pass, so a
# patch's four values are read from the wire's raw data, where an opcode 14 holds the first and three
# operands follow.
proc wire_rects {wire} {
  set rects {}
  set count [$wire length]
  for {set i 0} {$i < $count} {incr i} {
    if {([$wire getOpcode $i] & 0x1f) == 14} {
      lappend rects [list [$wire getData $i] [$wire getData [expr {$i + 1}]] [$wire getData [expr {$i + 2}]] \
        [$wire getData [expr {$i + 3}]]]
      incr i 3
    }
  }
  return $rects
}

# Only nets without a non-default rule are decoded, since the decoder's getRule crashes on a path
# that has none, and these nets' paths then have none.
proc decode_wire {wire} {
  if {[[$wire getNet] getNonDefaultRule] ne "NULL"} {
    error "[[$wire getNet] getName]: a net with a non-default rule is not decoded"
  }
  set rects [wire_rects $wire]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set elements {}
  while {1} {
    set op [$decoder next]
    switch -- $op \
      $::odb::dbWireDecoder_END_DECODE {
        break
      } $::odb::dbWireDecoder_PATH {
        lappend elements [list path [$decoder getLayer] [$decoder getWireType] NULL]
      } $::odb::dbWireDecoder_JUNCTION {
        lappend elements [list junction [$decoder getLayer] [$decoder getWireType] [$decoder getJunctionValue] NULL]
      } $::odb::dbWireDecoder_POINT {
        lappend elements [list point [$decoder getJunctionId] {*}[$decoder getPoint]]
      } $::odb::dbWireDecoder_POINT_EXT {
        lappend elements [list point_ext [$decoder getJunctionId] {*}[$decoder getPoint_ext]]
      } $::odb::dbWireDecoder_TECH_VIA {
        lappend elements [list tech_via [$decoder getJunctionId] [$decoder getTechVia]]
      } $::odb::dbWireDecoder_VIA {
        lappend elements [list via [$decoder getJunctionId] [$decoder getVia]]
      } $::odb::dbWireDecoder_RECT {
        if {![llength $rects]} {
          error "[[$wire getNet] getName]: the wire has more patches than its raw data holds"
        }
        lappend elements [list rect {*}[lindex $rects 0]]
        set rects [lrange $rects 1 end]
      } $::odb::dbWireDecoder_ITERM {
        lappend elements [list iterm [$decoder getITerm]]
      } $::odb::dbWireDecoder_BTERM {
        lappend elements [list bterm [$decoder getBTerm]]
      } $::odb::dbWireDecoder_RULE {
        lappend elements [list rule [$decoder getRule]]
      } default {
        error "[[$wire getNet] getName]: wire element $op is not handled"
      }
  }
  if {[llength $rects]} {
    error "[[$wire getNet] getName]: [llength $rects] patches of the raw data were not decoded"
  }
  return $elements
}

proc encode_wire {wire elements} {
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set ids [dict create]
  foreach element $elements {
    set kind [lindex $element 0]
    switch -- $kind {
      path {
        lassign $element -> layer type rule
        if {$rule ne "NULL" && $rule ne ""} {
          $encoder newPath $layer $type $rule
        } else {
          $encoder newPath $layer $type
        }
      }
      junction {
        lassign $element -> layer type value rule
        if {![dict exists $ids $value]} {
          error "[[$wire getNet] getName]: a junction names element $value, which was not encoded"
        }
        if {$rule ne "NULL" && $rule ne ""} {
          $encoder newPath [dict get $ids $value] $type $rule
        } else {
          $encoder newPath [dict get $ids $value] $type
        }
      }
      point {
        lassign $element -> id x y
        dict set ids $id [$encoder addPoint $x $y]
      }
      point_ext {
        lassign $element -> id x y ext
        dict set ids $id [$encoder addPoint $x $y $ext]
      }
      tech_via {
        lassign $element -> id via
        dict set ids $id [$encoder addTechVia $via]
      }
      via {
        lassign $element -> id via
        dict set ids $id [$encoder addVia $via]
      }
      rect {
        lassign $element -> dx1 dy1 dx2 dy2
        $encoder addRect $dx1 $dy1 $dx2 $dy2
      }
      iterm {
        $encoder addITerm [lindex $element 1]
      }
      bterm {
        $encoder addBTerm [lindex $element 1]
      }
      rule {
        error "[[$wire getNet] getName]: a rule element inside a path is not handled"
      }
    }
  }
  $encoder end
}

# The M4 wire ends of the nets that reach such a pin, closer than GAP to the supply shape: a list of
# {net element_index x y new_x distance}.
proc close_pin_ends {gap} {
  set ends [dict create]
  foreach item [shared_track_pins] {
    lassign $item net pin supply
    lassign $pin x1 y1 x2 y2
    lassign $supply sx1 sy1 sx2 sy2
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set elements [decode_wire $wire]
    set layer ""
    set index 0
    foreach element $elements {
      set kind [lindex $element 0]
      if {$kind in {path junction}} {
        set layer [[lindex $element 1] getName]
      } elseif {$kind in {point point_ext} && $layer eq "M4"} {
        set x [lindex $element 2]
        set y [lindex $element 3]
        set ext [expr {$kind eq "point_ext" ? [lindex $element 4] : 12}]
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
          if {$sx1 >= $x2} {
            set distance [expr {$sx1 - ($x + $ext)}]
            set new_x [expr {$sx1 - $gap - $ext}]
          } else {
            set distance [expr {($x - $ext) - $sx2}]
            set new_x [expr {$sx2 + $gap + $ext}]
          }
          # A pin can face a pin shape and a bar at once: the closest sets the end.
          set key [list [$net getName] $index]
          if {$distance < $gap && (![dict exists $ends $key] || $distance < [lindex [dict get $ends $key] 5])} {
            dict set ends $key [list $net $index $x $y $new_x $distance]
          }
        }
        }
      incr index
    }
  }
  return [dict values $ends]
}

proc trim_sram_pin_ends {} {
  set gap 44
  set ends [close_pin_ends $gap]
  puts "SRAM pin wire ends closer than $gap nm to a supply shape on their track: [llength $ends]"
  set by_net [dict create]
  foreach end $ends {
    lassign $end net index x y new_x distance
    dict lappend by_net $net [list $index $new_x]
  }
  dict for {net edits} $by_net {
    set wire [$net getWire]
    set elements [decode_wire $wire]
    foreach edit $edits {
      lassign $edit index new_x
      if {[lindex $elements [expr {$index + 1}] 0] eq "rect"} {
        error "[$net getName]: a patch hangs on the wire end at element $index, which is not moved"
      }
      set element [lindex $elements $index]
      lset element 2 $new_x
      lset elements $index $element
    }
    encode_wire $wire $elements
  }
  check_sram_pin_ends $gap
  puts "SRAM pin wire ends drawn back: [llength $ends] on [dict size $by_net] nets"
}

# Stops if a wire end stands closer than GAP to a supply shape on its track.
proc check_sram_pin_ends {gap} {
  set left [close_pin_ends $gap]
  if {[llength $left]} {
    set first [lindex $left 0]
    error "[llength $left] SRAM pin wire ends stand closer than $gap nm to a supply shape on their track, the first on [[lindex $first 0] getName] at ([lindex $first 2], [lindex $first 3]), [lindex $first 5] nm from it"
  }
}

# The partition's finish stage calls this before it writes its outputs (flow/route/finish.tcl).
proc level_before_outputs {} {
  trim_sram_pin_ends
}
