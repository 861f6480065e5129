# Signal pins of a level's final database, one line a pin, grouped by edge: west to east on the
# north and south edges, north to south on the west and east edges.
read_db $::env(PIN_ORDER_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set design [$block getName]

# PORT NUMBERING
# prefix, ports on the bus, what the number counts, rank along the edge, ports that share a column.
# On the north edge of the top the verdict lanes come first, then crossbar port p with the credit
# release of ingress ports 4p to 4p+3 above partition p.
set numbering [dict create \
  egress_repacker {
    verdict_ 32 ingress 0 1
    xbar_ 8 crossbar 1 1
    credit_release_ 32 ingress 1 4
    egress_ 8 link 0 1
    link_ 8 link 0 1
  } \
  egress_partition {
    verdict_in_ 32 ingress 0 1
    verdict_out_ 32 ingress 0 1
  }]
if {![dict exists $numbering $design]} {
  puts "FAIL: no port numbering for $design"
  exit 1
}
set numbering [dict get $numbering $design]

# Width of every bus, from its highest bit.
set widths [dict create]
foreach bterm [$block getBTerms] {
  if {[regexp {^(.+)\[(\d+)\]$} [$bterm getName] -> bus bit]} {
    if {![dict exists $widths $bus] || $bit >= [dict get $widths $bus]} {
      dict set widths $bus [expr {$bit + 1}]
    }
  }
}

# The interface of a pin and its number, or an empty list for a pin of no numbered bus.
proc port_of {name} {
  if {![regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
    return {}
  }
  foreach {prefix ports kind rank share} $::numbering {
    if {[string first $prefix $bus] != 0} {
      continue
    }
    set width [dict get $::widths $bus]
    if {$width % $ports} {
      error "bus $bus of $width bits does not split into $ports ports"
    }
    set number [expr {$bit / ($width / $ports)}]
    return [list $prefix $kind $number $rank [expr {$number / $share}]]
  }
  return {}
}

# PINS
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    puts "FAIL: [$bterm getName] has [llength $bpins] pins"
    exit 1
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list \
    north [expr {[$die yMax] - $y}] south [expr {$y - [$die yMin]}] \
    west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}]]
  set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
  lappend pins [list $edge $x $y [$bterm getName] [[$box getTechLayer] getName] [$bterm getIoType]]
}

set file [open $::env(PIN_ORDER_FILE) w]
puts $file "# $design pins: edge, order along the edge, pin, direction, layer, x and y in um, and the port,"
puts $file "# lane or link number of a bus grouped by port"
set failures 0
proc report_disorder {message} {
  if {[incr ::failures] <= 20} {
    puts "FAIL: $message"
  }
}
foreach edge {north south west east} {
  if {$edge in {north south}} {
    set along [lsort -integer -index 1 [lsearch -all -inline -index 0 $pins $edge]]
  } else {
    set along [lsort -integer -decreasing -index 2 [lsearch -all -inline -index 0 $pins $edge]]
  }
  set order 0
  set last_place {}
  set last_number [dict create]
  foreach pin $along {
    lassign $pin edge x y name layer direction
    set port [port_of $name]
    set label -
    if {[llength $port]} {
      lassign $port prefix kind number rank column
      set label "$kind $number"

      # Along the edge, ranks and columns never fall, and neither does a bus's own numbering.
      if {[llength $last_place] && ($rank < [lindex $last_place 0]
          || ($rank == [lindex $last_place 0] && $column < [lindex $last_place 1]))} {
        report_disorder "$edge edge: $name ($label) follows [lindex $last_place 2]"
      } elseif {[dict exists $last_number $prefix] && $number < [lindex [dict get $last_number $prefix] 0]} {
        report_disorder "$edge edge: $name ($label) follows [lindex [dict get $last_number $prefix] 1]"
      }
      set last_place [list $rank $column "$name ($label)"]
      dict set last_number $prefix [list $number "$name ($label)"]
    }
    puts $file [format "%s %d %s %s %s %.3f %.3f %s" $edge $order $name [string tolower $direction] $layer \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $label]
    incr order
  }
}
close $file
puts "[llength $pins] pins of $design written to $::env(PIN_ORDER_FILE)"
if {$failures} {
  puts "FAIL: $failures pins out of order along their edge"
  exit 1
}
puts "PASS: every numbered pin of $design in order along its edge"
