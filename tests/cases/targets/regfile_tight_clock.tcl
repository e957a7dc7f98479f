# 500 ps of setup uncertainty on the core clock leaves each read half a cycle
set_clock_uncertainty -setup 500 [get_clocks clk]
