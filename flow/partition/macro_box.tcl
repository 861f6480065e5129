# MACRO SHAPES
# A shape of a block instance's master, as {x1 y1 x2 y2} in the block's coordinates, for the
# orientations R0, MX, MY and R180.
proc macro_box {inst shape} {
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient in {R0 MX}} {
    set x1 [expr {[$box xMin] + [$shape xMin]}]
    set x2 [expr {[$box xMin] + [$shape xMax]}]
  } else {
    set x1 [expr {[$box xMax] - [$shape xMax]}]
    set x2 [expr {[$box xMax] - [$shape xMin]}]
  }
  if {$orient in {R0 MY}} {
    set y1 [expr {[$box yMin] + [$shape yMin]}]
    set y2 [expr {[$box yMin] + [$shape yMax]}]
  } else {
    set y1 [expr {[$box yMax] - [$shape yMax]}]
    set y2 [expr {[$box yMax] - [$shape yMin]}]
  }
  return [list $x1 $y1 $x2 $y2]
}
