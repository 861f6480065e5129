# One egress data bit loses its output delay, so its endpoint is unconstrained. Flat timing must fail
# on it.
unset_output_delay -clock clk_core [get_ports {egress_data[0]}]
