source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 30 [get_clocks {clk_core clk_reg}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_reg}]

# MODE
# Shift mode bypasses the reset synchronizers, so the tester drives the resets directly.
set_case_analysis 1 [get_ports scan_mode]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set core [at_mean_arrival clk_core]
set register [at_mean_arrival clk_reg]

# SCAN
# Chains 0 and 1 run on clk_core and chain 2 on clk_reg.
set core_scan [get_ports {scan_in[0] scan_in[1]}]
set_input_delay {*}$core -max 4000 $core_scan
set_input_delay {*}$core -min 0 $core_scan
set_input_delay {*}$register -max 4000 [get_ports {scan_in[2]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[2]}]
set_output_delay {*}$core -max 4000 [get_ports {scan_out[0] scan_out[1]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1]}]
set_output_delay {*}$register -max 4000 [get_ports {scan_out[2]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[2]}]
# The scan enable is not held, so that its tree to every scan multiplexer and clock gate on clk_core
# is timed, the partitions' too. Its loads on clk_reg are held high instead: against clk_core they
# would be a crossing, whose bound of one core period cannot hold a 4 ns input delay.
set_input_delay {*}$core -max 4000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set register_scan_enables [get_pins -of_objects [all_registers -clock clk_reg] -filter "lib_pin_name == SE"]
set_case_analysis 1 $register_scan_enables
set_case_analysis 1 [get_pins {u_reg_port/u_hold_gate/u_icg/SE u_reg_port/u_rdata_gate/u_icg/SE}]

# FUNCTIONAL PORTS
# Functional data does not move while shifting, but the ports keep their functional budgets so that
# no path is left unconstrained.

# CROSSBAR
set crossbar_inputs [get_ports {xbar_valid xbar_sop xbar_eop xbar_data xbar_len xbar_class xbar_data_credits
  xbar_ingress_port xbar_ingress_seq xbar_known xbar_fail}]
set_input_delay {*}$core -max 410 $crossbar_inputs
set_input_delay {*}$core -min 0 $crossbar_inputs
set_output_delay {*}$core -max 455 [get_ports xbar_ready]
set_output_delay {*}$core -min 0 [get_ports xbar_ready]

# VERDICTS
set verdict_inputs [get_ports {verdict_valid verdict_fail verdict_seq}]
set_input_delay {*}$core -max 500 $verdict_inputs
set_input_delay {*}$core -min 0 $verdict_inputs

# CREDIT RELEASE
set release_outputs [get_ports {credit_release_hdr credit_release_data}]
set_output_delay {*}$core -max 455 $release_outputs
set_output_delay {*}$core -min 0 $release_outputs

# EGRESS
set egress_outputs [get_ports {egress_valid egress_sof egress_data}]
set_output_delay {*}$core -max 320 $egress_outputs
set_output_delay {*}$core -min 0 $egress_outputs

# LINK LAYER
set link_inputs [get_ports {link_ready link_credit_valid link_credit_class link_credit_hdr link_credit_data
  link_ack_valid link_ack_nak link_ack_seq}]
set_input_delay {*}$core -max 365 $link_inputs
set_input_delay {*}$core -min 0 $link_inputs

# REGISTER PORT
set register_inputs [get_ports {reg_req reg_write reg_addr reg_wdata}]
set_input_delay {*}$register -max 4000 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_output_delay {*}$register -max 4000 [get_ports {reg_ack reg_rdata}]
set_output_delay {*}$register -min 0 [get_ports {reg_ack reg_rdata}]

# CROSSINGS
# clk_reg and clk_core are asynchronous. The request and acknowledge cross through synchronizers,
# and the held request fields and read data are sampled only after them, so every crossing path
# is bounded by one core period and has no hold check.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
# Between asynchronous clocks a hold check has no meaning, so only the bound above stays.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# RESETS
# Both resets come from the tester through the synchronizer bypass, so the pins have no clock.
# Their paths are bounded by one core period and have no hold check.
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]
