# The setup uncertainty of the core clock is raised by 1 ps, which moves every setup slack of a
# clk_core port path by 1 ps. The standalone SDC check must fail on it.
set_clock_uncertainty -setup 31 [get_clocks clk_core]
