==================================================
R18 Filter statistics ECO on the release 1.0 top
==================================================

The filter statistics registers of release 1.1 (specification, section 10)
were laid into the routed release 1.0 top as a functional ECO, with the
stages of ``flow/classifier_stats/`` run on the release database and the
partition untouched. Both were first rebuilt from the committed files::

   make bloom_bank_final bloom_bank_views_final && make classifier_routed
   make classifier_stats_routed THREADS=8

The release 1.0 top came out byte for byte (``final.def`` SHA-256
``a4dcbba7d82c...``), and the partition's sign-off run on it gave SIGNOFF
PASS with the figures of R16. Five versions of the ECO were laid out, four
of the counter logic and one more of the placement. None of them closed, so
the release 1.1 top is **not signed off**. The last one, of commit
``4dd3d4d``, is the one described in sections 2 to 4.

1 Cause and fix
===============

The first version added the eight banks' event bits and the 32-bit count in
one cycle. After repair its counters missed setup by 67.4 ps at SS (11
endpoints). The paths were about 830 ps of logic in a compact group of
cells: the event adder, then a chain of 12 AND gates that carried into the
upper bits, which synthesis built as an incrementer. Adding the event bits a
cycle earlier left the counters 104 ps short on the same chain, and the new
event adder 58 ps short, since its inputs come over 300 um of wire from the
bank links at both ends of the die. A carry-select form (upper bits and
upper bits plus one, chosen by the low byte's carry) was merged back into
the same incrementer by synthesis and reached +7.5 ps.

The fourth form keeps each counter as its low byte, the carry out of that
byte and its upper 24 bits, which take the carry one cycle later. It reached
+15.4 ps at the flow's extraction, on the control engine's read through the
waiting carry's incrementer. Sign-off's ``clocks`` check then failed on it,
run with ``--only`` and ``--record`` on the ECO's final layout::

   FAIL  clocks       14 of 16 items passed, 963 s
           fail slew/func/TT: 91.289 ps (at most 60), u_stats.write_data[0]$_SDFFE_PP0P_/CLK; 72 of 9415 pins over

The new logic lies right of the source trie strip, where the release placed
few registers, and its flops hung on leaves 50 to 85 um away, up to 26 on
one leaf, which reached 106 ps at SS once routed. The clock stage had
judged the leaves before routing, when the new pins had no wire, and found
46 ps. Spread to at most four new flops a leaf, 20 of 50 leaves were still
over 60 ps at SS.

The placement stage now puts each new flop beside the registers of a
release leaf, at most six to a leaf, chosen by distance and latency, and the
logic settles around them. The touched leaves then stayed under 60 ps at SS,
but the read path missed by 22.9 ps, so the last form of the RTL also copies
each count, with the waiting carry added, into a read register, which the
control engine reads. A read now returns the count of one edge earlier
(specification, section 10.3), which the ports can't tell apart, since the
request crosses a synchronizer. With the read registers, 262 new flops, the
router left 668 violations on M6 over the source trie strip after three
rounds: cells kept out of the strip on its near side sent new wires across
its SRAMs. Kept on the side toward the die's centre, with no flop on a leaf
across a strip, the ECO routed clean in two rounds. Its counters then
missed setup by 51.7 ps at SS at the flow's extraction (42.6 ps in
sign-off), on the 24-bit incrementer between flops that
now lie on leaves up to 64 um from where their logic put them.

The counter proof (``make check_stats_counters``) passed on every form of
the RTL, and sign-off's bench, coverage and mutants checks on the last
(27 of 30 mutants, control logic 20 of 20, false-positive rate 10.35 per
mille on the workload).

2 Stages
========

The stages of the last version gave the figures in the following table,
each timed in a session of its own at SS (setup) and FF (hold). Up to the
scan stage the new nets have no wires and the start cells the release
extraction.

==================== ======================================================= =========== ==========
Stage                Result                                                  Setup (ps)  Hold (ps)
==================== ======================================================= =========== ==========
release 1.0, final   start database                                          +41.1       +13.9
cone import          262 new flops, 33 changed flops reconnected, 750 gates  -500.5      -341.4
                     imported, 144 dead gates swept
placement            1,012 new cells placed with 44,535 start cells locked;  -366.2      -340.3
                     flops 64 um on average from their first places
clock                262 flops on 54 release leaves, at most 30 sinks a      +22.5       -6.8
                     leaf
scan                 chains 4 to 7 lengthened                                +22.5       -12.6
routing              1,625 touched nets, overflow 0, no router violation     -1,619.3    -13.6
                     after two rounds
repair               830 cells added, no limit, router or antenna violation  -51.7       +14.8
final                no touched leaf over 60 ps at SS                        -51.7       +14.8
==================== ======================================================= =========== ==========

The new flops were stitched into the nearest top chains, which now hold
2,331 (chain 4, 42 new), 2,329 (chain 5, 40 new), 2,360 (chain 6, 71 new)
and 2,398 flops (chain 7, 109 new). Chain 8 is unchanged. The scan shift
check was not run on them.

3 Frozen figures
================

The frozen figures of the last version are those of the flow's own count,
against the release database, in the following table.

================ =========== ====================================================
Figure           Value       Goal and its derivation
================ =========== ====================================================
cells_added      1,842       2,024 at most: twice the 1,012 cells of the imported
                             cones, which the patched netlist fixes; repair added
                             0.82 buffers for each
cells_removed    144         144 at most: the gates and repair buffers of the
                             replaced cones that the sweep finds dead
cells_resized    0           0: start cells are held during repair
cells_moved      0           0: start cells are locked during placement
================ =========== ====================================================

``[frozen]`` in ``signoff/classifier_stats.toml`` names the 144 removed
cells one by one and the added flops as ``u_stats.*``. On the fourth
version (156 removed, 166 flops) sign-off's frozen check passed all seven
items with such a list, and gave the same figures as the flow (1,487 added,
156 removed, 3,240 nets rerouted)::

   PASS  frozen       7 of 7 items passed, 197 s
           note: placement: frozen.except allows 156 changes
           note: clock_tree: frozen.except allows 166 changes

The picture shows the final layout of the last version with the 1,842 added
cells marked in red. Most lie right of the source trie strip, many of them
in a column along its edge, where the 382 cells whose places fell inside the
strip were put, and the rest along the paths from the bank links.

.. image:: images/r18_classifier_stats_marked.png
   :width: 800
   :alt: release 1.1 top with the cells added by the ECO marked

4 Sign-off
==========

The last version was judged by sign-off's frozen, slack, clocks and
electrical checks alone, with their own folder::

   signoff run signoff/classifier_stats.toml --only frozen,slack,clocks,electrical --out build/signoff/partial_stats -j 6

Frozen, clocks and electrical passed, and slack failed on the counters'
incrementer::

   PASS  frozen       7 of 7 items passed, 226 s
           note: placement: frozen.except allows 144 changes
           note: clock_tree: frozen.except allows 262 changes
   PASS  electrical   13 of 13 items passed, 344 s
   FAIL  slack        44 of 45 items passed, 346 s
           fail setup/func/SS: -0.04257 ns (at least 0), u_stats.count_high[1]$_SDFF_PP0_/QN to u_stats.count_high[23]$_SDFF_PP0_/D; 8 of 20652 endpoints miss, by 0.1975 ns in all
   PASS  clocks       16 of 16 items passed, 1024 s

The figures before and after the ECO are given in the following table.
Before is release 1.0 as signed off in R16, and after is this run.

=============================== ============= =============
Figure                          Release 1.0   Release 1.1
=============================== ============= =============
setup, func, SS                 +40.1 ps      -42.6 ps
total negative slack            0             -197.5 ps
hold, func, FF                  +13.1 ps      +14.5 ps
removal, shift, FF              +8.8 ps       +8.6 ps
clock slew at TT (limit 60 ps)  --            37.8 ps
cells added, removed            --            1,842, 144
cells resized, moved            --            0, 0
nets rerouted                   --            4,334
=============================== ============= =============

The flow's own extraction read the setup 9.1 ps worse than sign-off's
(-51.7 ps). The other checks of a whole run (equivalence against the
patched RTL, gate-level simulation, DRC, drop, power and the rest) were not
run on this layout.

5 Open items
============

- The release 1.1 top misses setup by 42.6 ps at SS (sign-off) on the
  counters' 24-bit incrementer, which synthesis builds as a chain of 19
  gates, and is not signed off. A trial with up to 12 new flops a leaf and
  1 um of cost for each ps of latency, made from the files of commit
  ``c537a58`` outside the repository, came out worse (-62.1 ps at the flow's
  extraction, every touched leaf under 60 ps) and was not kept. The
  incrementer's 19 gates and the flops' moves to their leaves (64 um on
  average) leave too little of the cycle, so the next step is a shallower
  carry into the upper bits in the RTL, proved by the counter proof, with
  the flops kept close to the logic that they feed.
- No whole sign-off run of the release 1.1 top has been made, so
  ``runs/signoff.csv`` holds no figures for it and its ``record`` check has
  nothing to compare.
- ``make check_all_stats`` (scan shift through the lengthened chains, reset
  X, probe latency, flat timing, port budgets, SLVT share) was not run on
  the ECO top, since its flat checks read the parasitics of a whole sign-off
  run.
- The release run from a fresh clone (``make ci``, ``make signoff
  SIGNOFF_FLAGS=--release``, ``make handoff``) was not made for release 1.1.
