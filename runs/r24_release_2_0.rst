==============================================
R24 Release 2.0 release run
==============================================

This is the release run of release 2.0, made from a fresh clone of commit
``4b6e481`` with the locked limits beside it and ``build/`` an empty link,
with an empty ``HOME``::

   make ci THREADS=8 PYTHON=/usr/bin/python3
   make signoff SIGNOFF_FLAGS=--release      (beside it: make releases)
   make handoff

The layouts differ from R23's in one setting only: the top's M6 pairs
straddle the middle row of each partition row (commit ``5e9e7fc``, floorplan
note of release 2.0, section 7.1). Before the run, the top was built with
that setting in ``build/compact/``, judged by sign-off's ``ir`` and timing
checks, and its recorded figures were written again with ``--record`` on
the slack, placement, routing and power checks (commit ``4b6e481``); the
release run then built every layout again from an empty folder.

1 Steps and times
=================

The steps ran in the order of the following table; ``make releases`` ran
beside ``make signoff``. Times are read from the run's step log.

===================================== ======================================= ============
Step                                  Result                                  Time
===================================== ======================================= ============
``make ci``                           12 passed, 0 failed                     20 min 57 s
``make releases``                     releases 1.0 and 1.1 rebuilt, both tops 18 min 43 s
                                      equal to R16's and R20's ``final.def``
``make signoff``, release bars        partition SIGNOFF PASS; top SIGNOFF     1 h 43 min
                                      FAIL on its die goal alone; own
                                      checks passed
``make handoff``                      23 views, all checked                   49 s
===================================== ======================================= ============

Every layout came out byte for byte as built before the run: the compact
partition as in R22 and R23 (``final.def`` SHA-256 ``19d2d9999865...``),
the compact top as built in ``build/compact/`` for commit ``4b6e481``
(``8c35ee58a91d...``), release 1.0's partition as ``321e62130582...``,
and the tops of releases 1.0 and 1.1 as R16's (``a4dcbba7d82c...``) and
R20's (``4281fad6b6b2...``), which ``make releases`` checks. The clone had
the locked limits beside it, and the lock check passed in both sign-off
runs (0 of 28 locked files missing or changed).

2 Verdicts
==========

The partition ended SIGNOFF PASS with ``--release`` (29 passed; setup
+5.5 ps at SS, hold +14.3 ps at FF, drop 0.22% on VDD and 0.24% on VSS,
57.99 mW, 28 of 30 mutants caught and 17 of 20 in control). The top ended
SIGNOFF FAIL with 29 passed and one failed, its die goal, which stands on
``signoff/pending`` and which the release bars do not let stand open::

   PASS  ir           2 of 2 items passed, 2530 s
   PASS  mutants      2 of 2 items passed, 3606 s
   PASS  drc          3 of 3 items passed, 4378 s
   PASS  levels       1 of 1 items passed, 0 s
   FAIL  goals        3 of 4 items passed, 0 s
           fail die_area_um2: 2.1524e+05 (at most 1.931e+05) [open: ...]
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL classifier_compact (not signed off): 29 passed; failed: goals; ...

The static drop is met: 1.4829% on VDD at ``u_bank7`` and 1.603% on VSS at
``u_bank3``, against the top's share of 2.4% (R23: 2.75% and 2.72%). The
top's ``ir`` row left ``signoff/pending`` before the run, and its
``levels`` check read the partition's PASS of the same run. The top's
figures match those recorded before the run (``record``, 19 of 19).

3 Figures
=========

The main figures are listed in the following table beside R23's and
release 1.1's (R20). Timing is sign-off's in ``func``, setup at SS and hold
at FF.

=================================== ================== ================== ==================
Figure                              Release 2.0 (R24)  R23                Release 1.1 (R20)
=================================== ================== ================== ==================
die                                 920.538 x 233.820  920.538 x 233.820  982.476 x 245.700
                                    (215,240 um2)      (215,240 um2)      (241,394 um2)
partition                           96.714 x 107.190   96.714 x 107.190   93.852 x 110.430
                                    (10,367 um2)       (10,367 um2)       (10,364 um2)
partition setup, hold               +5.5, +14.3 ps     +5.5, +14.3 ps     +16.7, +14.6 ps
top setup, hold                     +2.0, +12.8 ps     +51.5, +14.2 ps    +41.3, +14.4 ps
top standard-cell area              6,879.5 um2        6,855.5 um2        7,197.2 um2
top placed cells                    43,124             42,268             46,091
setup repair buffers                7,731              7,497              8,667
rebuilt logic                       5,256              6,629              4,639
hold buffers                        4,810              3,319              5,796
slew and wire repair buffers        1,693              1,775              2,269
clock tree buffers                  867                898                801
budget delay cells                  415                788                756
power                               592.9 mW           593.4 mW           593.3 mW
static drop, VDD and VSS            1.48%, 1.60%       2.75%, 2.72%       2.00%, 2.02%
partition drop                      0.22%, 0.24%       0.24%              0.16%
flat timing, setup at SS            +21.7 ps           +49.4 ps           +43.1 ps
flat hold at FF, func and shift     +12.8, +12.8 ps    +14.1, +14.1 ps    +14.0, +1.9 ps
port budgets, worst pin             +9.1 ps at         +8.2 ps at         +6.9 ps at
                                    ``u_bank1/``       ``u_bank3/``       ``u_bank3/``
                                    ``hit_data[16]``   ``probe_data[33]`` ``probe_data[35]``
top chains 4 to 7                   2,356 each         2,356 each         2,291 to 2,417
mutants caught                      27 of 30           27 of 30           27 of 30
=================================== ================== ================== ==================

The counts come from ``make compact_classifier_cell_breakdown`` on the
top's layout, without the 9 SRAM clock buffers and 4 removal delays, and
for release 1.1 from ``scripts/region_usage.py`` on R20's layout, as in
R23. Against release 1.1, two counts rose. Rebuilt logic rose by 617
cells, where setup repair rebuilt the counters' cones with the rest of the
top, which release 1.1's ECO added as synthesized. Clock tree buffers rose
by 66, with the counters' 268 flops sinks of the tree from the start. The
other counts fell: 2,967 fewer placed cells, 986 fewer hold buffers, 936
fewer setup buffers, 576 fewer slew buffers and 341 fewer budget delay
cells. Against R23, hold buffers rose by 1,491 and setup buffers by 234
while rebuilt logic fell by 1,373 and budget delay cells by 373. The M6
grid's new offset moved every later stage's result, as R22 found for
the partition, and these moves were not traced further.

The top's worst setup path at sign-off is ``scan_in[1]`` into
``u_bank0/scan_in[1]`` through its partition's timing view, at +2.0 ps.
Three hold buffers and a budget delay cell stand on it: the budget ECO
chose an ``HB3xp67`` for an early need of 19.2 ps at FF, and it takes
89.0 ps at SS in place, 3.6 times the 25 ps that the budget stage takes
for it at FF, where the stage allows 2.5 times. The flow's own final timing read -1.1 ps on this path.
The flat setup through the partition's own scan flop is not among the worst
paths. The flat hold in shift mode at FF is +12.8 ps, as in ``func``, set by ``scan_in[8]`` into
``u_apb.apb_req_addr[13]``, the first hop of the 90-flop chain 8 (R23:
+14.1 ps at ``apb_pwdata[20]``). The flat setup of +21.7 ps is set by
``u_link3.link_ctl_done`` into ``u_control.data[7]``..

4 Own checks and hand-off
=========================

``make check_all_compact``, the last step of ``make signoff``, passed:
scan through all 13 chains with 0 bits wrong (chains 0 to 3 of 7,520 and
7,528 flops, 4 to 7 of 2,356, chain 8 of 90), no unknown output after reset
at either level, probe latency 8 cycles at all eight banks on the flat
netlist, SLVT 0% at both levels, flat timing in both modes at SS and FF,
the floorplan checks of both levels (0 faults), 0 of 13,056 budget bounds
missed (worst +9.1 ps at ``u_bank1/hit_data[16]``, early, FF, in both
orientations), and the counter proof. ``make handoff`` wrote the 23 views
into ``build/compact/handoff/``, and the hand-off check passed them (320
clock arcs at the partition, 448 at the top, faster at FF than TT than SS).
``make ci`` passed 12 of 12 in the same clone.

The project's checks read sign-off's parasitics of the same layout. A run
of ``make check_all_compact`` in the working build before the release run
read the parasitics of R23's sign-off run with the new layout, and its
figures (+49.4 ps flat setup, +8.2 ps budget margin) are not used.

The routed top is shown below at one pixel a micron.

.. image:: images/r24_classifier_compact_routed.png
   :alt: routed release 2.0 top of the release run

5 Not run or not checked
========================

The top is not signed off: its die of 215,240 um2 misses the goal of
193,100 um2 (floorplan note of release 2.0, section 3; run R22). DRC ran
on 447 of the top's 2,232 windows and 36 of the partition's 110. The top's
setup margin at sign-off is +2.0 ps, on the budget delay cell's path above,
and the partition's +5.5 ps; the budget stage's late factor of 2.5 was not
changed, since a change would move the layout again. The SRAM views are
typical only, and the LVS check traces metal to pins without a deck.
