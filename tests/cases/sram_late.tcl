# two more nanoseconds of setup uncertainty take every SRAM read path under its 0.4 ns margin
set_clock_uncertainty -setup 2.25 [get_clocks core_clk]
