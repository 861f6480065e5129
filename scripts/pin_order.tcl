# Writes the pin order of a level's final database: one line a pin, grouped by edge, west to east
# on the north and south edges and south to north on the west and east edges.
read_db $::env(PIN_ORDER_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set box [lindex [$bpin getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [list \
      north [expr {[$die yMax] - $y}] south [expr {$y - [$die yMin]}] \
      west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}]]
    set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    lappend pins [list $edge $x $y [$bterm getName] [[$box getTechLayer] getName] [$bterm getIoType]]
  }
}

set file [open $::env(PIN_ORDER_FILE) w]
puts $file "# edge order pin direction layer x_um y_um"
foreach edge {north south west east} {
  set along [expr {$edge in {north south} ? 1 : 2}]
  set order 0
  foreach pin [lsort -integer -index $along [lsearch -all -inline -index 0 $pins $edge]] {
    lassign $pin edge x y name layer direction
    puts $file [format "%s %d %s %s %s %.3f %.3f" $edge $order $name [string tolower $direction] $layer \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr order
  }
}
close $file
puts "[llength $pins] pins written to $::env(PIN_ORDER_FILE)"
