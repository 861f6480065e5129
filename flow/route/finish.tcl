source $::env(ROUTE_SESSION)
read_db $::env(ROUTE_INPUT)

# OUTPUTS
# The routed database with its DEF and netlist, written before any extraction.
global_connect
check_placement -verbose
set stem [file rootname $::env(ROUTE_OUTPUT)]
write_db $::env(ROUTE_OUTPUT)
write_def $stem.def
write_verilog $stem.v
report_design_area
