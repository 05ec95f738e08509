# ============================================================================
# classifier.tcl -- compact top outline of release 2.0
# ============================================================================
# Read after flow/classifier/settings.tcl. Lengths in um.

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The compact partition sets the height and the 4:1 ratio the width. The
# trie strips' pin channels, the gap between their pairs and the keep-outs
# beside them are sized from the cells and wires that release 1.1 placed
# there, and the logic column takes the rest (floorplan note, release 2.0).
set strip_keepout        8.000
set pin_channel         18.000
set pair_gap             4.000

# The partition could not come as low as the outline's target asks, so the
# spine band gives up 8.64 um and the ratio goes to the edge of the 2% that
# the outline may differ from 4:1 (3.921:1 once the width is snapped). At
# 16.2 um the band's M4 strip on the west edge holds the 107 APB and scan
# pins from end to end (at 13.5 um the pin placer had too few slots), and the
# band's busiest layer, M6 over the west banks, carries 56.5% of its tracks
# (52.2% at 19.44 um, run R25).
set spine_height        16.200
set aspect_ratio         3.925

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Global placement on the first compact floorplan left the control read
# multiplexers of the east links inside u_bank2 and u_bank5, which legal
# placement carried 70 um out of the spine, and the paths missed by 473 ps.
# Placement runs until half the usual overflow is left, and the cells that
# it still leaves inside a partition go to its spine edge.
set place_options        {-overflow 0.05}
set pull_cells_to_spine  1

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# The first compact top dropped 2.75% (VDD) and 2.72% (VSS) in the south
# partitions at sign-off, where the middle of their supply pins lay 2.3 and
# 3.1 um from the nearest M6 strap (run R23): the M6 pairs straddle each
# partition row's middle (power grid script). With the 16.2 um band the
# south row's middle lies 0.81 um from a regular pair, too close for a pair
# of its own, so each row gets one and the regular pairs stand between.
set grid_m6_bank_middles 2

# ----------------------------------------------------------------------------
# Repair after the tree
# ----------------------------------------------------------------------------
# On the first layout of the top after the second handshake mend, the core
# reset's first flop missed its shift-mode removal check at FF by 3.9 ps
# with two delay cells, because its leaf clock came 49 ps after the clock
# pin that the port budget's input delays refer to. A third cell in series
# gives each clear pin about 30 ps more.
set removal_delay_stages 3
