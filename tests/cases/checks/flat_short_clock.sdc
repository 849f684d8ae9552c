# Case for flat timing: the functional constraints with 500 ps of setup uncertainty
source constraints/tfu_func.sdc
set_clock_uncertainty -setup 500 [get_clocks clk]
