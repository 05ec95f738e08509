=====================================
R14 Clean run of both levels
=====================================

A fresh clone of commit ``4f2d18f`` with ``build/`` an empty link ran
``make signoff`` once, end to end, on eight threads (six for the layout and
synthesis tools), and then ``make handoff``. Both levels were built from the
committed files to GDS and views, and the sign-off command gave SIGNOFF PASS
at each level. These are the signed-off figures of the design.

1 Steps and times
=================

The steps ran in the order of the following table. Times are read from the
files that each step wrote.

================================ ======================================= ============
Step                             Result                                  Time
================================ ======================================= ============
partition, synthesis to views    GDS, LEF, Liberty at SS, TT and FF      1 min 11 s
top, synthesis to GDS            GDS and pictures                        2 min 48 s
partition sign-off               SIGNOFF PASS, 29 passed                 4 min 27 s
top sign-off                     SIGNOFF PASS, 30 passed                 38 min 9 s
``make check_all``               every own check passes but the port     1 min 33 s
                                 budgets
``make signoff``, whole          exit 2, from ``check_all``              48 min 8 s
``make handoff``                 23 views, every one checked             27 s
================================ ======================================= ============

``make ci`` ran on a second fresh clone of the same commit, with an empty
``HOME`` and the checkout's own ``.ci/run``, and passed its ten steps in
10 min 38 s.

2 Results
=========

The main figures of both sign-off runs are given in the following table.
Setup is at SS and hold at FF. The top's hold slack is the shift mode's
removal check at the core reset synchronizer, and its worst register hold in
``func`` is +13.1 ps.

============================ ===================== =====================
Figure                       ``bloom_bank``        ``classifier``
============================ ===================== =====================
verdict                      SIGNOFF PASS          SIGNOFF PASS
setup slack (WNS)            +16.7 ps              +42.5 ps
total negative slack         0                     0
hold slack                   +14.6 ps              +8.8 ps
global route overflow        0                     0
router violations            0                     0
DRC markers judged           0                     0
die                          93.852 x 110.430 um   982.476 x 245.700 um
standard-cell area           2,198.8 um2           6,932.7 um2
placed cells                 11,473                43,923
static drop, VDD and VSS     0.157% and 0.163%     2.00% and 2.02%
power                        57.96 mW              592.8 mW
mutants caught               28 of 30              27 of 30
bench                        9 items pass          13 items pass, 3.524,
                                                   2.000 and 20.654
                                                   cycles a packet
============================ ===================== =====================

Every figure of both reports equals that of the recorded runs of R13, except
the bench's simulation time, so ``record`` passed with all 18 figures of the
top within 2%. The top read the partition's report as PASS for ``levels``.
Lines from the two verdicts::

   SIGNOFF PASS bloom_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS classifier: 30 passed; not applicable: frozen, antenna, rebuilt, faults

3 Own checks
============

The project's own checks of ``make check_all`` gave the results of the
following table.

========================== ========= ===================================================
Check                      Result    Figure
========================== ========= ===================================================
``check_scan``             PASS      chains of 940 and 941 flops in the partition; 7,520,
                                     7,528 (3), 2,289 (4) and 90 at the top
``check_reset_x``          PASS      no unknown control output at either level
``check_probe_latency``    PASS      8 cycles at all eight banks, flat netlist
``check_slvt``             PASS      0% at both levels
``check_flat_timing``      PASS      worst setup +49.7 ps (func SS), worst hold +1.4 ps
                                     (shift FF), both levels' parasitics
``check_channels``         PASS      partition utilization 52.1%, plain channels
                                     11.988 um
``check_port_budgets``     FAIL      256 of 13,056 bounds missed, worst -14.6 ps at
                                     ``u_bank0/scan_in[3]``, early, FF
========================== ========= ===================================================

The port budget miss is listed in ``signoff/pending`` and described in
``r09_port_budgets.rst``, section 7. ``make signoff`` exits with an error
because of it, after both sign-off runs have passed.

4 Left open
===========

- ``check_port_budgets``, as above.
- Overflow counts gcell edges short of free tracks. The partition's final
  global route still exceeds the adjusted capacity of its layers on 1,497
  edges by 1,815 tracks, all with free tracks left, and detailed routing
  finished with no violation.
- The floorplan check that ``check_channels`` runs to read its figures
  reports faults on the final layouts, because its utilization and chain
  rules are written for the placed stage. Only its figures are used there.
- SRAM timing, power and drop rest on the kit's typical-only SRAM views,
  metal is traced to the cells' pins in place of LVS, and DRC ran on 36 of
  120 windows of the partition and 495 of 2,475 of the top.
