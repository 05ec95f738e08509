=====================================
R16 Release run of both levels
=====================================

A fresh clone of commit ``28fb04b`` with ``build/`` an empty link ran the
landing checks (``.ci/run``, which calls ``make ci`` with an empty
``HOME``), then ``make signoff SIGNOFF_FLAGS=--release`` once, end to end,
and then ``make handoff``, on eight threads (six for the layout and
synthesis tools). Both levels were built from the committed files to GDS
and views, the sign-off command ran at each level under the release bars,
and the project's own checks ran on the results. This is release 1.0 of the
implementation; its figures are the signed-off ones.

1 Steps and times
=================

The steps ran in the order of the following table. Times are read from the
files that each step wrote.

================================ ======================================= ============
Step                             Result                                  Time
================================ ======================================= ============
landing checks (``.ci/run``)     10 passed, 0 failed                     19 min 35 s
partition, placement to views    GDS, LEF, Liberty at SS, TT and FF      2 min 31 s
top, synthesis to GDS            GDS and pictures, budget ECO at 756     10 min 22 s
                                 pins
partition sign-off, release      SIGNOFF PASS, 29 passed                 10 min
top sign-off, release            SIGNOFF PASS, 30 passed                 88 min
``make check_all``               all seven checks pass                   4 min 18 s
``make handoff``                 23 views, every one checked             1 min 23 s
================================ ======================================= ============

The landing checks had built the partition through placement, so its flow
went on from there. ``make check_all`` and ``make handoff`` were run once in
the clone while the top's sign-off was still in its last checks, after it
had written the layout, netlist and parasitics that both read; their results
below are from that run. ``make signoff`` ran ``make check_all`` again after
both verdicts, which passed with the same figures, and ended with exit 0
after 1 h 55 min. All layouts came out byte for byte as in the runs that
recorded their figures: the partition as in R14 and the top as in R15
(``final.def`` of the top, SHA-256 ``a4dcbba7d82c...``).

2 Results
=========

The main figures of both sign-off runs are given in the following table.
Setup is at SS and hold at FF in ``func``; the top's removal check is the
shift mode's at the core reset synchronizer.

============================ ===================== =====================
Figure                       ``bloom_bank``        ``classifier``
============================ ===================== =====================
verdict, release bars        SIGNOFF PASS          SIGNOFF PASS
setup slack (WNS)            +16.7 ps              +40.1 ps
total negative slack         0                     0
hold slack                   +14.6 ps              +13.1 ps
removal slack, shift, FF     \-                    +8.8 ps
global route overflow        0                     0
router violations            0                     0
DRC markers judged           0                     0
die                          93.852 x 110.430 um   982.476 x 245.700 um
standard-cell area           2,198.8 um2           6,980.8 um2
placed cells                 11,473                44,679
static drop, VDD and VSS     0.157% and 0.163%     2.00% and 2.02%
power                        57.96 mW              592.8 mW
mutants caught               28 of 30              27 of 30, control 19
                                                   of 20
bench                        9 items pass          13 items pass, 3.524,
                                                   2.000 and 20.654
                                                   cycles a packet
============================ ===================== =====================

The sustained rate of 3.524 cycles a packet (``classifier_tb
+test=workload``) and the peak of 2.000 are measured on the RTL by
sign-off's bench check. Its gate-level check ran the same cases on the
synthesized and the routed netlists of both levels and passed them, but
prints no rate there. Lines from the two verdicts::

   SIGNOFF PASS bloom_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS classifier: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's ``record`` found all 18 recorded figures within 2% of those of
R15, the partition's all 15 within 2% of those of R13, and the top read the
partition's PASS for ``levels``.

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
``check_probe_latency``    PASS      8 cycles at each of the eight banks, flat netlist
``check_slvt``             PASS      0% at both levels
``check_flat_timing``      PASS      see below
``check_channels``         PASS      partition utilization 52.1%, plain channels
                                     11.988 um
``check_port_budgets``     PASS      0 of 13,056 bounds missed, worst +6.4 ps at
                                     ``u_bank3/probe_data[35]``, early, FF
========================== ========= ===================================================

``check_probe_latency`` read 8 cycles from the lane register to the filter
result register at each of the eight banks, three probes each, on the flat
netlist of both levels.

Flat timing of both levels, with both levels' parasitics from the two
sign-off runs, gave the worst slacks of the following table.

====== ====== ============ ============
Mode   Corner Setup        Hold
====== ====== ============ ============
func   SS     +46.5 ps     +40.7 ps
func   FF     +251.3 ps    +13.0 ps
shift  SS     +5,419.3 ps  +40.7 ps
shift  FF     +6,166.6 ps  +1.4 ps
====== ====== ============ ============

The worst margins of the port budgets per group and orientation are given
in the integration note (Header-rule stage: integration datasheet, section
9.3). Lines from the run::

   check_probe_latency build/classifier/final.v with build/bloom_bank/final.v: PASS (latency 8 cycles at all 8 banks, limit 8, 24 probes)
   check_flat_timing: PASS (func and shift at SS and FF)
   check_port_budgets: PASS (0 of 13056 bounds missed, worst margin 6.4 ps at u_bank3/probe_data[35] input early, func FF; 4 pins unconnected inside and 2 held by case analysis left untimed)
   check_all: PASS (7 checks)

4 Views
=======

``make handoff`` wrote and checked 23 views in ``build/handoff/``: for
each level the GDS, the LEF abstract, the final netlist, Liberty at SS, TT
and FF with SPEF beside each, and the SDC of both modes, and for the
partition its budget SDC. Lines from the run::

   handoff_check bloom_bank: PASS (12 files, ports clk probe_data filter_valid hit_data ctl_rdata scan_out)
   handoff_check classifier: PASS (11 files, ports clk pclk hdr_data res_data apb_prdata scan_out)

5 Left open
===========

- SRAM timing, power and drop rest on the kit's typical-only SRAM views,
  metal is traced to the cells' pins in place of LVS, and DRC ran on 36 of
  120 windows of the partition and 495 of 2,475 of the top, as the reports'
  notes say.
- The top's removal check in shift mode at FF (+8.8 ps) and flat hold in
  shift mode at FF (+1.4 ps) are the smallest margins.
- The budget ECO reads the flow's extraction and allows 8 ps for its
  difference from sign-off's (``r15_budget_eco.rst``).
- The top's bench leaves three mutants alive: one needs a check inside the
  design, which sign-off refuses, and two are equivalent
  (``r12_mutant_bench.rst``).
- The partition's final global route exceeds the adjusted capacity of its
  layers on 1,497 edges, all with free tracks left, and detailed routing
  finished with no violation.
- The floorplan check that ``check_channels`` runs to read its figures
  reports faults on the final layouts, because its utilization and chain
  rules are written for the placed stage. Only its figures are used there.
