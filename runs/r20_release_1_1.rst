=====================================
R20 Release run of release 1.1
=====================================

A fresh clone of commit ``97f7076`` with ``build/`` an empty link ran
``make signoff SIGNOFF_FLAGS=--release`` once, end to end, and then ``make
handoff``, on eight threads (six for the layout and synthesis tools). It
built the partition, the release 1.0 top and the release 1.1 ECO on it from
the committed files, ran the sign-off command at all three under the
release bars, and then the project's own checks at both tops. A second
fresh clone of the same commit ran the landing checks (``.ci/run``, which
calls ``make ci`` with an empty ``HOME``) while the first was in the
release 1.0 top's sign-off. This is release 1.1 of the implementation.

1 Steps and times
=================

The steps ran in the order of the following table. Times are read from the
files that each step wrote and from the logs.

===================================== ======================================= ============
Step                                  Result                                  Time
===================================== ======================================= ============
partition, synthesis to views and     GDS and views of the partition; the     14 min
release 1.0 top, synthesis to GDS     top with its budget ECO
release 1.1 ECO on the release 1.0    GDS and pictures, 1,556 cells added,    7 min
top                                   144 removed
partition sign-off, release           SIGNOFF PASS, 28 passed                 10 min
release 1.0 top sign-off, release     SIGNOFF PASS, 29 passed                 91 min
release 1.1 top sign-off, release     SIGNOFF PASS, 31 passed                 94 min
``make check_all`` (release 1.0) and  all seven checks pass at each top, and    8 min 24 s
``make check_all_stats`` (1.1)        the counter proof                       together
``make handoff``                      23 views of the partition and the       1 min 4 s
                                      release 1.1 top, every one checked
landing checks (``.ci/run``), second  12 passed, 0 failed                     23 min 25 s
clone
===================================== ======================================= ============

``make signoff`` ended with exit 0 after 3 h 43 min. Every layout came
out byte for byte as in the runs that recorded its figures: the partition
and the release 1.0 top as in R16 (``final.def`` of the top, SHA-256
``a4dcbba7d82c...``), and the release 1.1 top as in R19 (SHA-256
``4281fad6b6b2...``).

The clone stood in a folder where sign-off found no locked limits to
compare, so the lock checks of the partition's and the release 1.0 top's
runs read N/A. The locked files were put in place before the release 1.1
top's run, whose lock check passed, and a run of the lock check alone at
each of the other two levels, in the same clone and with its own folder,
passed::

   PASS  lock         2 of 2 items passed, 0 s

The landing checks in the second clone, and a run of sign-off's checks
left out of R19 on R19's layout in the working tree (stopped during its DRC
once its equivalence, gatesim, drop, LVS and the others had passed, to free
the cores), overlapped the partition's and the release 1.0 top's runs,
which is why these took longer than in R16.

2 Results
=========

The main figures of the three sign-off runs are given in the following
table. Setup is at SS and hold at FF in ``func``; the top's removal check is
the shift mode's at the core reset synchronizer.

============================ ===================== ===================== =====================
Figure                       ``bloom_bank``        ``classifier`` 1.0    ``classifier`` 1.1
============================ ===================== ===================== =====================
verdict, release bars        SIGNOFF PASS          SIGNOFF PASS          SIGNOFF PASS
setup slack (WNS)            +16.7 ps              +40.1 ps              +41.3 ps
hold slack                   +14.6 ps              +13.1 ps              +14.4 ps
removal slack, shift, FF     \-                    +8.8 ps               +9.3 ps
standard-cell area           2,198.8 um2           6,980.8 um2           7,197.2 um2
synthesized cells            8,493                 25,949                26,711
power                        57.96 mW              592.8 mW              593.3 mW
static drop, VDD and VSS     0.157% and 0.163%     2.00% and 2.02%       2.00% and 2.02%
mutants caught               28 of 30              27 of 30, control 19  27 of 30, control 20
                                                   of 20                 of 20
bench                        9 items pass          13 items pass         14 items pass
============================ ===================== ===================== =====================

Lines from the three verdicts::

   SIGNOFF PASS bloom_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS classifier: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS classifier_stats: 31 passed; not applicable: antenna, rebuilt, faults

The release 1.1 top's run read the partition's report of this run as
passing for ``levels``, found all 17 figures of R19 within 2% in
``record`` (19 items, every recorded figure measured), and met every goal
on the frozen figures. Its frozen check compared the layout with the
release 1.0 top just built::

   PASS  frozen       7 of 7 items passed, 389 s
           note: placement: frozen.except allows 144 changes
           note: clock_tree: frozen.except allows 268 changes
   PASS  drc          3 of 3 items passed, 5599 s
           note: the deck ran on 495 of the die's 2475 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s

The frozen figures against release 1.0 are 1,556 cells added, 144 removed,
0 resized, 0 moved and 3,757 nets rerouted. The router left 0 violations,
0 of 47,614 signal nets are open, and DRC judged 0 markers on 495 of 2,475
windows (754,091 markers in the 18 rules that stock blocks break too are
not judged). The false-positive rate read from the counters on the
workload is 10.35 per mille, beside the 1% that the workload was built
for. The layout is that of R19, whose picture shows the added cells.

3 Own checks
============

The project's own checks gave the results of the following table, from
``make check_all`` on the release 1.0 top and ``make check_all_stats`` on
the release 1.1 top, each with the partition and the parasitics of this
run's sign-off at both levels.

========================== ============================== ==============================
Check                      Release 1.0 top                Release 1.1 top
========================== ============================== ==============================
``check_scan``             PASS; top chains 7,520,        PASS; top chains 7,520,
                           7,528 (3), 2,289 (4) and 90    7,528 (3), 2,291, 2,342,
                                                          2,374, 2,417 and 90
``check_reset_x``          PASS                           PASS
``check_probe_latency``    PASS, 8 cycles at all eight    PASS, 8 cycles at all eight
                           banks                          banks
``check_slvt``             PASS, 0% at both levels        PASS, 0% at both levels
``check_flat_timing``      PASS, func SS setup +46.5 ps,  PASS, func SS setup +43.1 ps,
                           func FF hold +13.0 ps, shift   func FF hold +14.0 ps, shift
                           FF hold +1.4 ps                FF hold +1.9 ps
``check_channels``         PASS, 11.988 um, 0 final       PASS, 11.988 um, 0 final
                           floorplan faults               floorplan faults
``check_port_budgets``     PASS, 0 of 13,056 missed,      PASS, 0 of 13,056 missed,
                           worst +6.4 ps                  worst +6.9 ps
``check_stats_counters``   \-                             PASS, PDR invariant at frame
                                                          18
========================== ============================== ==============================

The worst port budget margin is at ``u_bank3/probe_data[35]``, early, FF,
at both tops. Lines from the run::

   check_scan classifier: PASS (chain lengths 7520 7528 7528 7528 2291 2342 2374 2417 90 flops, 15120 shift cycles)
   check_probe_latency build/classifier_stats/final.v with build/bloom_bank/final.v: PASS (latency 8 cycles at all 8 banks, limit 8, 24 probes)
   check_flat_timing: PASS (func and shift at SS and FF)
   check_stats_counters: PASS (3 counters equal to the shadow count, PDR invariant at frame 18, 46 s, 2 of 2 covers)
   check_all_stats: PASS

4 Views
=======

``make handoff`` wrote and checked 23 views in ``build/handoff/``, those
of the top taken from the release 1.1 ECO: for each level the GDS, the LEF
abstract, the final netlist, Liberty at SS, TT and FF with SPEF beside each,
and the SDC of both modes, and for the partition its budget SDC. Lines from
the run::

   handoff_check bloom_bank: PASS (12 files, ports clk probe_data filter_valid hit_data ctl_rdata scan_out)
   handoff_check classifier: PASS (11 files, ports clk pclk hdr_data res_data apb_prdata scan_out)

5 Left open
===========

- SRAM timing, power and drop rest on the kit's typical-only SRAM views,
  metal is traced to the cells' pins in place of LVS, and DRC ran on 495 of
  2,475 windows of each top and 36 of 120 of the partition, as the reports'
  notes say.
- The smallest margins of the release 1.1 top are its removal check in
  shift mode at FF (+9.3 ps) and flat hold in shift mode at FF (+1.9 ps).
- The release 1.1 top's bench leaves three mutants alive: two of the kinds
  that R12 found equivalent, and the hit store's write enable under
  ``scan_mode``, which needs a check at the macro pins (``r19_stats_eco_flags.rst``,
  section 3).
- The new flops joined the nearest top chains, so chain 4 took 2 of them and
  chain 7 took 128; the top chains now differ by up to 126 flops. The
  partitions' chains of 7,528 flops still set the shift length.
- The design review's simulations were not run again on the counters'
  byte-wide form; the counter proof and sign-off's bench and mutants were.
- Equivalence is proved with the scan controls at 0 only.
