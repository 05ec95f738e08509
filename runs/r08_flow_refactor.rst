=========================================
R08 Stage scripts shared by both levels
=========================================

The stage scripts that the partition and the top repeated moved to
``flow/common/`` (commits ``bbd5909`` and ``f34999c``), and both levels were
rebuilt from the floorplan on six tool threads against the layouts of commit
``04e44e9``. Every checkpoint came out byte for byte the same.

1 Change
========

``detail_place``, ``tree_repair``, ``global_route``, ``detail_route``,
``fill``, ``eco`` and ``final`` now stand once in ``flow/common/``, together
with the corner loading and the release of the spine regions. Each level's
``settings.tcl`` holds its differences: repair options and margins, the
global router's layer adjustments, whether the detailed route reads the
constraints, an incremental or a whole-die reroute after repair, and the
partition's placed netlist and trial route. The steps that only the top takes
(its router settings, the shift-mode hold repair and the delay cells on the
reset clears) are procedures of the top's ``settings.tcl`` that the shared
scripts call at fixed points, and the partition leaves them empty.

``floorplan``, ``power_grid`` and ``clock_tree`` stay with each level, because
the outline, the grid and the tree differ entirely. ``scan_swap``,
``scan_stitch`` and ``global_place`` stay too: the top swaps its flops in a
loop of its own, orders its chains by clock domain, and builds its spine
regions in global placement.

2 Results
=========

The stamps of every stage changed, since each reads its level's
``settings.tcl``, so both flows reran from the floorplan. The following table
compares the rebuilt checkpoints with the reference layouts. Slack is the
flow's own, setup at SS and hold at FF.

=============  ===================  ==========  ==========  ==========  ================  ==========
Level          Checkpoint           Setup (ps)  Hold (ps)   Cells       Wire length (um)  DEF equal
=============  ===================  ==========  ==========  ==========  ================  ==========
bloom_bank     ``7_placed``         +81.4       --          11,153      --                yes
bloom_bank     ``9_tree_repair``    +73.0       +13.6       12,597      --                yes
bloom_bank     ``11_detail_route``  --          --          13,252      141,180           yes
bloom_bank     final                +57.1       +15.5       13,278      141,213           yes
classifier     ``7_placed``         -113.5      --          54,392      --                yes
classifier     ``9_tree_repair``    +8.1        +14.7       55,279      --                yes
classifier     ``11_detail_route``  --          --          57,826      1,022,563         yes
classifier     final                +15.0       +14.8       58,500      1,024,207         yes
=============  ===================  ==========  ==========  ==========  ================  ==========

The ``.def``, ``.odb``, ``.v`` and ``.spef`` of every checkpoint, the
partition's views and the ECO and final reports are identical, and the GDS
files differ only in their dates. Both netlists that the equivalence checks
read are unchanged, so those proofs stand. The partition took 3 min 15 s to
GDS and views, the top 4 min 15 s.

3 Left open
===========

- The partition's two limit reports of the final stage became one
  ``final_limits.txt``, as the top's already was, since the command has no
  corner option. Nothing reads these reports.
- A few short command sequences at the ends of ``global_place``,
  ``floorplan`` and ``clock_tree`` still repeat between the levels.
- The intermediate commit ``bbd5909`` was not built on its own.
