source $::env(ROUTE_SESSION)
read_db $::env(ROUTE_INPUT)

set ::clock_tree_built 1
read_sdc $::func_sdc
set_routing_layers -signal $::signal_layers -clock $::clock_layers
set report_dir $::level_dir/reports
file mkdir $report_dir

# FILL
# Decap and filler cells go in before detailed routing, because decap placed later can break
# spacing to the wires.
filler_placement $::fill_cells
check_placement -verbose
global_connect

# DETAILED ROUTE
# The guides of global routing are in the database. The router stops at the level's last iteration
# (session file), and the ECO stage routes the nets of any marker left again.
set route_arguments [list -output_drc $report_dir/route_drc.rpt -output_maze $::level_dir/maze.log \
  -drc_report_iter_step 5 -droute_end_iter $::droute_end_iter -verbose 1]
set start [clock seconds]
detailed_route {*}$route_arguments
puts "detailed route [expr {[clock seconds] - $start}] s"

# ANTENNAS
# Each round of diodes is routed again, at most three times.
set round 0
while {[check_antennas] && $round < 3} {
  repair_antennas -ratio_margin 10
  detailed_route {*}$route_arguments
  incr round
}
check_antennas -report_file $report_dir/antennas.rpt

if {![design_is_routed]} {
  error "the design has unrouted nets"
}

# Markers left here are the ECO stage's to clear.
set file [open $report_dir/route_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $file]]
close $file
puts "detailed route markers: $markers"
write_db $::env(ROUTE_OUTPUT)
report_design_area
