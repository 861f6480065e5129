source /opt/signoff/sdc.tcl

# CLOCK
create_clock -name clk_core -period 10000 [get_ports clk_core]
set period [get_property [get_clocks clk_core] period]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The register files and SRAMs have a typical view only, so they take 10% both ways.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x64}]

# DRIVERS AND LOADS
if {![info exists ::timing_view_session]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

set outside [at_mean_arrival clk_core]

# SCAN
# The chains run through the band from one partition to the next, and the band keeps 4 ns of the
# 10 ns between two partitions' scan pins. The scan enable is not held, so that its tree to every
# scan multiplexer and clock gate is timed.
set_input_delay {*}$outside -max 7000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 7000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
set_input_delay {*}$outside -max 5000 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# FUNCTIONAL INPUTS AND OUTPUTS
# The functional pins take 4 ns during shift, as the tester drives them.
set functional_inputs [get_ports -filter "direction == input" {xbar_* cfg_in_* link_* rst}]
set_input_delay {*}$outside -max 4000 $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set functional_outputs [get_ports {xbar_ready* release_* cfg_out_* egress_*}]
set_output_delay {*}$outside -max 4000 $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs

# VERDICT FEEDTHROUGH
# The hop keeps its functional bound of 70 ps, counted as in functional mode from the bus's arrival
# at the west pins, because the buffers between the pins are the same in both modes.
set verdict_arrival 4000
set verdict_hop 70
set_input_delay {*}$outside -max $verdict_arrival [get_ports verdict_in_*]
set_input_delay {*}$outside -min 30 [get_ports verdict_in_*]
set_output_delay {*}$outside -max [expr {$period - $verdict_arrival - $verdict_hop - 30}] [get_ports verdict_out_*]
set_output_delay {*}$outside -min 0 [get_ports verdict_out_*]
