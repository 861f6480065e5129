source /opt/signoff/sdc.tcl

# CLOCK
create_clock -name clk_core -period 909 [get_ports clk_core]
set period [get_property [get_clocks clk_core] period]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# MODE
# Functional mode holds the scan enable low, so the scan multiplexers pass functional data only.
# Shift is timed in its own mode with the enable high.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The register files and SRAMs have a typical view only, so they take 10% both ways.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x64}]

# DRIVERS AND LOADS
# Timing views are written without a driving cell, because write_timing_model would add
# the clock port's driver into every arc.
if {![info exists ::timing_view_session]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

set outside [at_mean_arrival clk_core]

# CROSSBAR
# The top's budgets plus 20 ps of band wire and 30 ps of clock offset between the levels
# (plan, Partition port budgets).
set crossbar_inputs [get_ports -filter "direction == input" xbar_*]
set_input_delay {*}$outside -max 460 $crossbar_inputs
set_input_delay {*}$outside -min 0 $crossbar_inputs
set_output_delay {*}$outside -max 505 [get_ports xbar_ready*]
set_output_delay {*}$outside -min 0 [get_ports xbar_ready*]

# VERDICT FEEDTHROUGH
# Each partition passes the verdict bus from its west pins to its east pins through buffers alone,
# and the hop may take 70 ps, with 5 ps for the channel, so that the eighth partition still registers the verdict one cycle after
# the top's pin register. The hop is bounded by the budget of the east pins, which is the rest of the
# cycle after the bus's arrival, the hop and the setup uncertainty. A set_max_delay from the west pins
# would count their input delay, and its reference pin's clock latency, into the hop.
# The bus reaches every partition from the top's verdict register through at least one repeater,
# which the top's own timing holds to 30 ps at the fast corner (plan, Partition port budgets).
set verdict_arrival 725
set verdict_hop 70
set verdict_earliest 30
set_input_delay {*}$outside -max $verdict_arrival [get_ports verdict_in_*]
set_input_delay {*}$outside -min $verdict_earliest [get_ports verdict_in_*]
set_output_delay {*}$outside -max [expr {$period - $verdict_arrival - $verdict_hop - 30}] [get_ports verdict_out_*]
set_output_delay {*}$outside -min 0 [get_ports verdict_out_*]

# CREDIT RELEASE
set_output_delay {*}$outside -max 479 [get_ports release_*]
set_output_delay {*}$outside -min 0 [get_ports release_*]

# CONFIGURATION BUS
set_input_delay {*}$outside -max 479 [get_ports cfg_in_*]
set_input_delay {*}$outside -min 0 [get_ports cfg_in_*]
set_output_delay {*}$outside -max 479 [get_ports cfg_out_*]
set_output_delay {*}$outside -min 0 [get_ports cfg_out_*]

# RESET
# The reset comes from the second stage of the band's reset register, right above the partition.
set_input_delay {*}$outside -max 300 [get_ports rst]
set_input_delay {*}$outside -min 0 [get_ports rst]

# EGRESS
set_output_delay {*}$outside -max 370 [get_ports egress_*]
set_output_delay {*}$outside -min 0 [get_ports egress_*]

# LINK LAYER
set_input_delay {*}$outside -max 415 [get_ports link_*]
set_input_delay {*}$outside -min 0 [get_ports link_*]

# SCAN
set_input_delay {*}$outside -max [expr {0.50 * $period}] [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max [expr {0.50 * $period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
