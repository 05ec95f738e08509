===================================================
R19 Filter statistics ECO with byte-wide carries
===================================================

R18 left the release 1.1 top 42.6 ps short of setup at SS, on the counters'
24-bit incrementer, which synthesis built as a chain of 19 gates between
flops that the ECO hangs on release clock leaves. This run changes the RTL
patch only (commit ``125a30a``): the upper 24 bits of each counter are
incremented as three bytes, and two flags a counter, registered with the
count, say whether the lowest 8 and the lowest 16 upper bits are all ones
(specification, section 10.2). The carry then reaches each byte through one
gate, and no carry chain is longer than a byte. The flags add two flops a
counter, 268 new flops in all. The ECO's stages and settings are those of
R18, run from the cone import on the release 1.0 database::

   make classifier_stats_routed THREADS=8

The release 1.0 top was the database of R18 (``final.def`` SHA-256
``a4dcbba7d82c...``).

1 Stages
========

The stages gave the figures in the following table, each timed in a
session of its own at SS (setup) and FF (hold), on the flow's extraction.
Up to the scan stage the new nets have no wires.

==================== ======================================================= =========== ==========
Stage                Result                                                  Setup (ps)  Hold (ps)
==================== ======================================================= =========== ==========
release 1.0, final   start database                                          +41.1       +13.9
cone import          268 new flops, 33 changed flops reconnected, 786 gates  -451.2      -342.1
                     imported, 144 dead gates swept
placement            1,054 new cells placed with 44,535 start cells locked;  -368.9      -341.0
                     flops 39.4 um on average from their first places
clock                268 flops on 53 release leaves, at most 30 sinks a      +41.1       -15.2
                     leaf; worst touched leaf 52.7 ps of slew before routing
scan                 chains 4 to 7 lengthened                                +41.1       -15.1
routing              1,694 touched nets, overflow 0, no router violation     -1,492.5    -15.5
                     after one round
repair               502 cells added, no limit, router or antenna violation  +28.7       +14.8
final                no touched leaf over 60 ps at SS                        +28.7       +14.8
==================== ======================================================= =========== ==========

The setup figure after routing is that of the new wires before their
buffers, which the repair stage adds. The new flops were stitched into the
nearest top chains, which now hold 2,291 (chain 4, 2 new), 2,342 (chain 5,
53 new), 2,374 (chain 6, 85 new) and 2,417 flops (chain 7, 128 new), from
2,289 each in release 1.0. Chain 8 is unchanged at 90.

2 Frozen figures
================

Sign-off's frozen check gave the figures in the following table, against
the release 1.0 database. The goals stand in ``signoff/classifier_stats.toml``.

================ =========== ====================================================
Figure           Value       Goal and its derivation
================ =========== ====================================================
cells_added      1,556       2,108 at most: twice the 1,054 cells of the imported
                             cones, which the patched netlist fixes; repair added
                             0.48 buffers for each
cells_removed    144         144 at most: the gates and repair buffers of the
                             replaced cones that the sweep finds dead, the same
                             144 as in R18
cells_resized    0           0: start cells are held during repair
cells_moved      0           0: start cells are locked during placement
nets_rerouted    3,757       (no goal)
================ =========== ====================================================

The picture shows the final layout with the 1,556 added cells marked in
red. Most lie in a cluster right of the source trie strip, beside the
release registers whose leaves the new flops joined, and the rest along the
paths from the bank links at both ends.

.. image:: images/r19_classifier_stats_marked.png
   :width: 800
   :alt: release 1.1 top with the cells added by the ECO marked

3 Sign-off
==========

The layout was judged by the checks that give the recorded figures, with
``--record``, so that ``runs/signoff.csv`` holds the release 1.1 top's
figures::

   signoff run signoff/classifier_stats.toml --record --only lock,size,placement,electrical,slack,bench,power,exceptions,constrained,clocks,sdc,frozen,goals --out build/signoff/record_stats -j 8
   signoff run signoff/classifier_stats.toml --record --only routing --out build/signoff/record_stats2 -j 8

Every check of the first run passed. Its verdict was FAIL only because the
pending rows of the slack and record checks had nothing left under them;
both rows were then removed::

   PASS  frozen       7 of 7 items passed, 356 s
           note: placement: frozen.except allows 144 changes
           note: clock_tree: frozen.except allows 268 changes
   PASS  electrical   13 of 13 items passed, 468 s
   FAIL  slack        45 of 46 items passed, 470 s
           fail pending/*: nothing fails under the pending row classifier_stats:slack: remove the row
   PASS  clocks       16 of 16 items passed, 1213 s
   PASS  goals        7 of 7 items passed, 0 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row classifier_stats:record: remove the row
           note: 16 figures were written to runs/signoff.csv, not compared

The second run gave the routing figures (17 recorded figures in all, with
the wire length of 1,065,890 um)::

   PASS  routing      6 of 6 items passed, 1690 s
   N/A   record       1 figures were written to runs/signoff.csv, not compared

The figures before and after the ECO are given in the following table.
Before is release 1.0 as signed off in R16, and after is this run.

=============================== ============= =============
Figure                          Release 1.0   Release 1.1
=============================== ============= =============
setup, func, SS                 +40.1 ps      +41.3 ps
hold, func, FF                  +13.1 ps      +14.4 ps
removal, shift, FF              +8.8 ps       +9.3 ps
clock slew at TT (limit 60 ps)  --            37.9 ps
power, workload at TT           592.8 mW      593.3 mW
cells added, removed            --            1,556, 144
cells resized, moved            --            0, 0
nets rerouted                   --            3,757
=============================== ============= =============

The worst setup path is now a release path, from ``hdr_data[64]`` to the
header port's register, and no counter path is among the failing ones. The
flow's extraction read the setup 12.6 ps worse than sign-off's (+28.7 ps).

The project's own checks (``make check_all``) were run on this layout
with the top's files of the ECO, its patched RTL and the parasitics of the
first run above, in a folder of their own, and passed all seven:

- ``check_scan``: every chain of both levels shifts, the top's at 7,520,
  7,528, 7,528, 7,528, 2,291, 2,342, 2,374, 2,417 and 90 flops, 0 bits
  wrong.
- ``check_reset_x``: no unknown output after reset, 3,293 core cycles.
- ``check_probe_latency``: 8 cycles at all eight banks on the flat netlist.
- ``check_flat_timing``: func SS setup +43.1 ps, hold +40.7 ps; func FF
  hold +14.0 ps; shift FF hold +1.9 ps.
- ``check_port_budgets``: 0 of 13,056 bounds missed, worst +6.9 ps at
  ``u_bank3/probe_data[35]``, early, FF.
- ``check_slvt``: 0% at both levels.
- ``check_channels``: 11.988 um, 0 final floorplan faults.

The counter proof (``make check_stats_counters``) passed on the new unit
(PDR invariant at frame 19) and failed on its three bad variants. Sign-off's
lock, design, bench, coverage and mutants checks on the patched RTL
(``--out build/signoff/fn_stats6``) passed: 27 of 30 mutants (control logic 20 of 20), lines 99.6% and
branches 98.2%, and the workload's false-positive rate read from the
counters at 10.35 per mille. The survivors are a bit of the record buffer's
reset value (mutant 10) and the APB write data in core reset (mutant 20),
both of the kinds that run R12 found equivalent, and the hit store's write
enable under ``scan_mode`` (mutant 21), which needs a check at the macro
pins that the bench may not make. One mutant of the draw falls in the
counters' new flags (mutant 8, the carry stuck at 1 in their update), and
the ``stats`` run catches it.
