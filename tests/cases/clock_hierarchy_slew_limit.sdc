# A clock-path slew limit of 10 ps, which no buffer of the kit meets on a loaded net. The clock
# report through both levels must fail on the pins of the core clock's tree.
set_max_transition 10 -clock_path [get_clocks clk_core]
