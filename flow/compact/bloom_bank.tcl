# ============================================================================
# bloom_bank.tcl -- compact partition outline of release 2.0
# ============================================================================
# Read after flow/bloom_bank/settings.tcl. Lengths in um.

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The same area on an outline 397 rows high, the lowest on which the
# partition's wires between its channels still closed: they cross the SRAM
# columns only through the bands above and below them (floorplan note,
# release 2.0). The SRAMs keep their arrangement, the south band takes the
# lost height and the verify channel the width gained.
set die_width           96.714
set die_height         107.190

# pin groups spread in proportion to the wider edge
set probe_pins          {1.5 41.2}
set clock_pins          {41.7 47.4}
set control_pins        {47.9 72.1}
set hit_pins            {72.6 91.2}
