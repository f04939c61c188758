# Top constraints with too much setup uncertainty

source [file join [file dirname [info script]] .. .. .. flow sdc rob_top.sdc]

# Take 900 ps of the core clock's 1,111 ps, so that setup misses
set_clock_uncertainty -setup 900 [get_clocks clk]
