# The same driver and load as the partition's SDC, with the late derate of sign-off's OCV.
foreach library [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_*_SS_nldm_*.lib*] {
  read_liberty $library
}
read_verilog $::env(PROJECT_ROOT)/scripts/hop_reference.v
link_design hop_reference
read_spef $::env(HOP_REFERENCE_SPEF)

create_clock -name clk_core -period 909
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_input_delay 0 -clock clk_core [all_inputs]
set_output_delay 0 -clock clk_core [all_outputs]
set_timing_derate -late 1.05

report_checks -fields {cap slew} -digits 1
