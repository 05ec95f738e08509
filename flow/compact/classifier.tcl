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
# spine band gives up 5.4 um, which its busiest layer can carry, and the
# ratio keeps 1.5% of the 2% that the outline may differ from 4:1.
set spine_height        19.440
set aspect_ratio         3.940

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
# partition row's middle (power grid script).
set grid_m6_bank_middles 1
