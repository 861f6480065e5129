# The setup uncertainty of the core clock is raised to 500 ps, which takes the period down to about
# 410 ps for setup. Flat timing must fail on setup slack.
set_clock_uncertainty -setup 500 [get_clocks clk_core]
