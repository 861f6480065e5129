source $::env(ROUTE_SESSION)
read_db $::env(ROUTE_INPUT)

# A level's own edits of the routed wires come before the outputs: ROUTE_EDITS names a script that
# defines level_before_outputs.
if {[info exists ::env(ROUTE_EDITS)] && $::env(ROUTE_EDITS) ne ""} {
  source $::env(ROUTE_EDITS)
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
