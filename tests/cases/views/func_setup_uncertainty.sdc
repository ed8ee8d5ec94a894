# The views' functional constraints with 5 ps more setup uncertainty on clk, which the timing
# check must report as a gap to sign-off's worst setup slack
source [file join $::env(VIEWS) sse_core_func.sdc]
set_clock_uncertainty -setup 32 [get_clocks clk]
