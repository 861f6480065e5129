# Routed length on each layer of every verdict feedthrough net, as the router reports it.
read_db $::env(HOP_ODB)
set block [ord::get_db_block]

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match verdict_in_* $name] && ![string match verdict_out_* $name]} {
    continue
  }
  puts "NET $name"
  report_wire_length -net [[$bterm getNet] getName] -detailed_route -verbose
}
puts "END"
