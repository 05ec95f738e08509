# ============================================================================
# flat_timing_bad.sdc -- flat constraints with far too much uncertainty
# ============================================================================
source constraints/classifier_flat.sdc

# a whole nanosecond of setup uncertainty, more than the core period
set_clock_uncertainty -setup 1000 [get_clocks clk]
