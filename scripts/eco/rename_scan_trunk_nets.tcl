# ECO of closure run 8's routed top (placed at commit eed5507), outside the build and CI.
#
# The top's placement at eed5507 gave each net of the scan enable trunk the name of the buffer that
# drives it (scan_en_trunk_N), and the finish stage's netlist then held a cell and a net of one name,
# which Verilog forbids: the scan shift simulation and the routed bench stopped in their compilers.
# Since commit 76429c7 the placement names the nets scan_en_trunk_net_N, and a layout placed
# there needs no ECO. This script gives a database placed at eed5507 the same names, and writes the
# finish stage's three outputs again; it changes no cell, wire or pin.
#
#   ECO_DB=build/top/final.odb openroad -no_init -exit scripts/eco/rename_scan_trunk_nets.tcl
read_db $::env(ECO_DB)
set block [ord::get_db_block]
set renamed 0
for {set stage 0} {$stage < 8} {incr stage} {
  set inst [$block findInst scan_en_trunk_$stage]
  if {$inst eq "NULL"} {
    error "the database holds no cell scan_en_trunk_$stage"
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getName] ne "scan_en_trunk_$stage"} {
    error "scan_en_trunk_$stage does not drive a net of its own name"
  }
  if {[$block findNet scan_en_trunk_net_$stage] ne "NULL"} {
    error "the database holds a net scan_en_trunk_net_$stage already"
  }
  $net rename scan_en_trunk_net_$stage
  incr renamed
}
set stem [file rootname $::env(ECO_DB)]
write_db $::env(ECO_DB)
write_def $stem.def
write_verilog $stem.v
puts "scan enable trunk: $renamed nets renamed"
