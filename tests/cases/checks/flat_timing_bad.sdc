# ============================================================================
# flat_timing_bad.sdc -- the top's constraints with far too much uncertainty
# ============================================================================
source constraints/classifier.sdc

# a whole nanosecond of setup uncertainty, more than the core period
set_clock_uncertainty -setup 1000 [get_clocks clk]
