===============================================
R26 Release 2.0 release run, spine band 16.2 um
===============================================

This is the release run of release 2.0 on the spine band of 16.2 um (run
R25), made from a fresh clone of commit ``9ad5fc6`` with the locked limits
beside it and ``build/`` an empty link, with an empty ``HOME``::

   make ci THREADS=8 PYTHON=/usr/bin/python3
   make signoff SIGNOFF_FLAGS=--release      (beside it: make releases)
   make handoff

Its layouts differ from R24's at the top only: the spine band of 16.2 um
in place of 19.44 um, the ratio of 3.925 in place of 3.94 and an M6 pair
across each partition row's middle (commit ``7a75199``), and the power
sources of the smaller die (commit ``9ad5fc6``). Before the run the top was
built in a candidate folder and judged by sign-off's placement, slack,
electrical, clocks, routing, power and ``ir`` checks (run R25), whose
recorded figures the run compares.

1 Steps and times
=================

The steps ran in the order of the following table; ``make releases`` ran
beside ``make signoff``. Times are read from the run's step log.

===================================== ======================================= ============
Step                                  Result                                  Time
===================================== ======================================= ============
``make ci``                           13 passed, 0 failed                     22 min 8 s
``make releases``                     both tops equal to R16's and R20's      17 min 58 s
``make signoff``, release bars        partition PASS, top FAIL on its goal    1 h 33 min
``make handoff``                      23 views, all checked                   43 s
===================================== ======================================= ============

The compact partition came out as in R22 to R24 (``final.def`` SHA-256
``19d2d9999865...``), the compact top as the candidate of R25
(``411141e40f18...``), and the tops of releases 1.0 and 1.1 as R16's
(``a4dcbba7d82c...``) and R20's (``4281fad6b6b2...``). The lock check passed
in both sign-off runs.

2 Verdicts
==========

The partition ended SIGNOFF PASS with ``--release`` (29 passed; setup
+5.5 ps, hold +14.3 ps, drop 0.24%, 57.99 mW). The top ended SIGNOFF FAIL
with 29 passed and one failed, its die goal, which stands on
``signoff/pending``::

   PASS  ir           2 of 2 items passed, 1963 s
   PASS  mutants      2 of 2 items passed, 3106 s
   PASS  drc          3 of 3 items passed, 3794 s
   FAIL  goals        3 of 4 items passed, 0 s
           fail die_area_um2: 2.0847e+05 (at most 1.931e+05) [open: ...]
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL classifier_compact (not signed off): 29 passed; failed: goals

The run read the pending row of commit ``9ad5fc6``, which still gave R24's
figure; the row now gives 208,472 um2. The worst drop is 1.50% (10.5 mV),
against the top's share of 2.4%.

3 Figures
=========

The main figures are listed in the following table beside R24's and
release 1.1's (R20). Timing is sign-off's in ``func``, setup at SS and hold
at FF.

=================================== ================== ================== ==================
Figure                              Release 2.0 (R26)  R24                Release 1.1 (R20)
=================================== ================== ================== ==================
die                                 904.122 x 230.580  920.538 x 233.820  982.476 x 245.700
                                    (208,472 um2)      (215,240 um2)      (241,394 um2)
top setup, hold                     +37.4, +8.7 ps     +2.0, +12.8 ps     +41.3, +9.3 ps
top standard-cell area              7,167.9 um2        6,879.5 um2        7,197.2 um2
top placed cells                    45,732             43,124             46,091
setup repair buffers                8,418              7,731              8,667
hold buffers                        6,188              4,810              5,796
slew and wire repair buffers        1,867              1,693              2,269
clock tree buffers                  835                867                801
budget delay cells                  728                415                756
power                               594.4 mW           592.9 mW           593.3 mW
static drop, worse rail             1.50%              1.60%              2.02%
flat setup at SS                    +37.3 ps           +21.7 ps           +43.1 ps
flat hold at FF, func and shift     +14.3, +9.6 ps     +12.8, +12.8 ps    +14.0, +1.9 ps
port budgets, worst pin             +8.2 ps at         +9.1 ps at         +6.9 ps at
                                    u_bank2/           u_bank1/           u_bank3/
                                    probe_data[24]     hit_data[16]       probe_data[35]
top chains 4 to 7                   2,356 each         2,356 each         2,291 to 2,417
=================================== ================== ================== ==================

The top's hold figure is its smallest hold-type margin, the removal of
``rst_n`` in ``shift`` at FF. Against release 1.1, hold buffers rose by 392
and clock buffers by 34; most hold buffers come at the global route's
repair on register data, and the count moved from 3,319 (R23) to 4,810
(R24) to 6,188 with grid and band changes alone; the rises were not traced
further. The flat hold in shift at FF, +9.6 ps, was not traced to its path
in this record.

4 Own checks and hand-off
=========================

``make check_all_compact`` passed: scan through all 13 chains with 0 bits
wrong, no unknown output after reset, probe latency 8 cycles at all eight
banks, SLVT 0%, flat timing in both modes at SS and FF, the floorplan
checks (0 faults, channels 11.718 um, partition 52.2%), 0 of 13,056 budget
bounds missed and the counter proof. ``make handoff`` wrote and checked the
23 views (320 and 448 clock arcs).

The routed top is shown below at one pixel a micron.

.. image:: images/r26_classifier_compact_routed.png
   :alt: routed release 2.0 top of the release run R26

5 Not run or not checked
========================

The top is not signed off: its die of 208,472 um2 misses the goal of
193,100 um2 (floorplan note of release 2.0, sections 3 and 5; runs R22 and
R25). DRC ran on 437 of the top's 2,184 windows and 36 of the partition's 110. The smallest margins at sign-off are the top's removal of
``rst_n`` in ``shift`` at FF (+8.7 ps) and the partition's setup (+5.5 ps).
The SRAM views are typical only, and the LVS check traces metal to pins
without a deck. Spine bands between 13.5 and 16.2 um were not laid out.
