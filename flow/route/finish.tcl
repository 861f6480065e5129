source $::env(ROUTE_SESSION)
read_db $::env(ROUTE_INPUT)

# A level's own edits of the routed wires come before the outputs.
if {[info procs ::level_before_outputs] ne ""} {
  level_before_outputs
}

# OUTPUTS
# The routed database with its DEF and netlist, written before any extraction.
global_connect
check_placement -verbose
set stem [file rootname $::env(ROUTE_OUTPUT)]
write_db $::env(ROUTE_OUTPUT)
write_def $stem.def
write_verilog $stem.v
report_design_area
