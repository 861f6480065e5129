# The valid pins of verdict lanes 0 and 1 on the partition's west edge change places, both on M6,
# so that lane 1 comes first from the north. The pin order check must fail on the database written
# here.
read_db $::env(PIN_ORDER_CASE_INPUT)
set block [ord::get_db_block]

set boxes {}
foreach name {verdict_in_valid[0] verdict_in_valid[1]} {
  set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set dbu [$block getDbUnitsPerMicron]
foreach name {verdict_in_valid[0] verdict_in_valid[1]} box [lreverse $boxes] {
  lassign $box layer x_min y_min x_max y_max
  place_pin -pin_name $name -layer $layer \
    -location [list [expr {($x_min + $x_max) / 2.0 / $dbu}] [expr {($y_min + $y_max) / 2.0 / $dbu}]] \
    -pin_size [list [expr {double($x_max - $x_min) / $dbu}] [expr {double($y_max - $y_min) / $dbu}]]
}
puts "verdict_in_valid\[0\] and verdict_in_valid\[1\] swapped"

write_db $::env(PIN_ORDER_CASE_OUTPUT)
