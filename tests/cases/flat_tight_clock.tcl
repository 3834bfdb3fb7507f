# The core clock's setup window 40 ps shorter than the SDC gives it, read by the flat session after
# the SDC (make flat-timing-case-clock). The top's own icmp_ready paths and the slices' insert paths
# can't take it at SS, so the flat check must fail on both.
set_clock_uncertainty -setup 67 [get_clocks clk]
