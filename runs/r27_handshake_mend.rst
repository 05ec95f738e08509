==========================================================
R27 Release 2.0 with the APB handshake mended, release run
==========================================================

The APB request and acknowledge handshake went wrong when one domain was
reset alone, in four cases that sign-off's bench did not reach and that its
crossing check waived. The RTL of release 2.0 was mended (commit
``ba22f6f``), the top bench got a run for the four cases, the top was laid
out again from synthesis, and release 2.0 was run again from a fresh clone
of commit ``361ae4e``. The partition's RTL did not change, and its layout
came out byte for byte as before.

1 Faults and mend
=================

Each case was first shown failing on the RTL before the mend, in the new
``handshake`` run of ``classifier_tb`` (sign-off's Verilator build), on
both the release 1.0 sources and release 2.0's patched copy. The run ended
``BENCH FAIL (7 errors)`` there and ``BENCH PASS`` after the mend.

.. list-table::
   :header-rows: 1
   :widths: 4 26 40 30

   * - No
     - Case
     - Failing line before the mend
     - Mend
   * - 1
     - write cut by a 3.7 ns core reset
     - ``DATA3 reads 28a63469 (status 0) after a write that failed in a core
       reset``, and the same with ``CTRL``
     - the core takes no request after a core reset until it has seen the
       APB port's copy of that reset low and high again
   * - 2
     - access begun at the first edge after a 2.4 ns APB reset that cut an
       acknowledged write
     - ``read of 001c after an abandoned write: status 0, 00000000, 0 wait
       states``, and a lost ``DATA2`` write
     - the port completes only in an access phase and drops a request whose
       access phase ended without completion
   * - 3
     - read cut by a core reset after the core answered
     - ``STATUS read cut by a core reset ended with status 0 and 00000000,
       expected 00000002 or an error``, and ``DATA0`` with long and short
       pulses
     - the core reset leaves ``core_ack_rdata`` and ``core_ack_error`` in
       place
   * - 4
     - APB reset while a ``CMD`` write waits for the table clear
     - nothing at the ports; the bound assertion gave
       ``apb_req_write/addr/wdata changed from 1000c00000001 to
       0000000000000 while its synchronized level was high``
     - the APB reset leaves the request bus in place

After the mend the cut reads return the answer that the core gave before
the reset (``00000002``, ``6e1f4c00``, ``6e1f4c01``), the cut writes end
with ``apb_pslverr`` and leave ``DATA3`` and ``CTRL`` at 0, and the accesses
after the abandoned write are served in full with 5 wait states. The bound
assertions (``make check_crossing``) also caught the answer cleared under the
port in the ``core_reset`` run (``core_ack_rdata/error changed from
0ffffc023 to 000000000``) and the request bus four times in ``apb_reset``
before the mend, and pass after it. The crossing reasons of the three tops
now state what the mended RTL does.

2 Layout of the top
===================

The first layout of the mended top, with R26's settings, closed the flow at
+1.9 ps and failed sign-off's slack check::

   FAIL  slack        44 of 45 items passed, 178 s
           fail setup/func/SS: -0.004935 ns (at least 0),
           u_link0.link_ctl_rdata[13]$_SDFF_PP0_/QN to u_control.data[77]$_SDFFE_PP0P_/D;
           3 of 20672 endpoints miss, by 0.01196 ns in all

The path runs from link 0 at x = 72 um through an ``OA332x1`` of the control
read multiplexer, placed at x = 654 um among the east links' inputs, back to
the control engine at x = 448 um, on 18 repeaters. The flow timed it at
+11.1 ps. Its ECO stopped 29 ps short of its 40 ps margin with this line::

   [INFO RSZ-9933] Room was not short (77544 um^2 free, 1000.4 % of the cells):
   further steps gained less than they cost (rows marked x). At this slack 1 %
   of the period is worth 14.4 % of area. set_opt_config -area_per_period is 20
   already; more seldom pays.

Giving the flow's extraction the via resistances that sign-off uses was
tried first and changed nothing (the same ``final.def``): the two
extractions agree within 3% on the path's nets. The router's settings of
the top then let repair spend 30% of area on 1% of the period and keep the
tracks beside long late nets free at the global route's repair (commit
``c775b49``). The table below compares the two layouts.

=============================== ==================== ====================
Figure                          first layout         ``c775b49``
=============================== ==================== ====================
global route, after repair      -48.9 ps             +22.7 ps
ECO, flow's extraction          +10.2 ps             +37.9 ps
final, flow's extraction        +1.9 ps              +16.8 ps
sign-off setup at SS            -4.9 ps              +31.6 ps
sign-off hold at FF             not read             +14.8 ps
cell area, flow's (with taps)   7,999.0 um2          7,254.4 um2
=============================== ==================== ====================

3 Release run
=============

The release run was made from a fresh clone of commit ``361ae4e`` with the
locked limits beside it, ``build/`` an empty link and an empty ``HOME``,
as in R26. Times are read from the run's step log.

===================================== ======================================= ============
Step                                  Result                                  Time
===================================== ======================================= ============
``make ci``                           12 passed, 2 failed (below)             15 min 13 s
``make signoff``, release bars        partition PASS, top FAIL on its goal    58 min 12 s
``make handoff``                      23 views, all checked                   34 s
===================================== ======================================= ============

The two failed steps of ``make ci``, ``model`` and ``stats_model``, stopped
at ``/usr/bin/python3: No module named pytest``: the run called ``make ci``
on a new machine without the packages that ``.ci/run`` installs first. With
the package installed, ``.ci/run`` runs them as well (section 5).

The partition came out byte for byte as in R22 to R26 (``final.def``
SHA-256 ``19d2d9999865...``) and ended SIGNOFF PASS with ``--release``, 29
passed (setup +5.5 ps, hold +14.3 ps, 57.99 mW). The top (``final.def``
``d2bbaa85c3e5...``, equal to the candidate of section 2) passed 29 checks
and failed one, its die goal, which stands on ``signoff/pending``::

   PASS  gatesim      22 of 22 items passed, 1160 s
   PASS  ir           2 of 2 items passed, 1196 s
   PASS  mutants      2 of 2 items passed, 2166 s
   FAIL  goals        3 of 4 items passed, 0 s
           fail die_area_um2: 2.0847e+05 (at most 1.931e+05) [open: ...]
   SIGNOFF FAIL classifier_compact (not signed off): 29 passed; failed: goals

4 Figures
=========

The main figures are listed below beside R26's. Timing is sign-off's, setup
at SS and hold at FF, and the flat figures come from ``make
check_all_compact``, which now gives the partitions' SRAMs 10% of derate as
their own constraints do.

=================================== ============================ ============================
Figure                              R27                          R26
=================================== ============================ ============================
top setup                           +31.6 ps (``scan_in[1]``     +37.4 ps
                                    into ``u_bank0``)
top hold, func and shift            +14.8 ps (``apb_pwdata``     +15.2 ps
                                    into the request bus)
top removal in shift                +35.8 ps (``presetn``)       +8.7 ps (``rst_n``)
top cell area (sign-off)            6,888.1 um2                  7,167.9 um2
synthesized cells                   26,715                       26,658
wire length                         946,568 um                   973,891 um
power                               593.6 mW                     594.4 mW
static drop, VDD and VSS            1.50%, 1.33%                 1.50% (worse rail)
flat setup at SS                    +31.7 ps (10% SRAM)          +37.3 ps (5% SRAM)
flat hold at FF, func and shift     +14.3, +14.3 ps              +14.3, +9.6 ps
port budgets, worst pin             +7.2 ps at                   +8.2 ps at
                                    ``u_bank3/probe_data[51]``   ``u_bank2/probe_data[24]``
top chains 4 to 7, chain 8          2,356 to 2,357, 91           2,356 each, 90
top mutants                         28 of 30, 20 of 20           27 of 30, 20 of 20
=================================== ============================ ============================

The four flops that the mend adds (the port's copy of its reset catcher,
the core's two synchronizer flops and its flag) joined chains 5 to 8. The
surviving mutants are an inverted bit of a FIFO entry's reset value in the
hit collector and ``~scan_mode`` stuck at 1 in the hit store's write enable,
which sign-off's bench does not reach in scan mode.

5 Own checks, hand-off and CI
=============================

``make check_all_compact`` passed: scan through all 13 chains with 0 bits
wrong, no unknown output after reset, probe latency 8 cycles at all eight
banks, SLVT 0%, flat timing in both modes at SS and FF, the floorplan
checks (0 faults, channels 11.718 um, partition 52.2%), 0 of 13,056 budget
bounds missed and the counter proof. ``make handoff`` wrote and checked the
23 views (320 and 448 clock arcs). ``.ci/run`` passed 14 of 14 in 14 min
41 s on a fresh clone of commit ``3f8eff1`` with an empty ``HOME``, the
model steps included.

The routed top is shown below at one pixel a micron.

.. image:: images/r27_classifier_compact_routed.png
   :alt: routed release 2.0 top of the release run R27

6 Not run or not checked
========================

The top is not signed off: its die of 208,472 um2 misses the goal of
193,100 um2, as in R26. The hypothetical case in which the APB reset acts
at the fourth edge although the master began an access at the first edge
after ``presetn`` rose needs a pulse shorter than a flop's setup and
recovery windows, and was neither simulated nor mended (specification,
section 7.3, states the rules that hold). The handshake's rules rely on a
``pclk`` period of more than three ``clk`` periods, which the two clocks have
and which no run varied. DRC ran on 437 of the top's 2,184 windows, the
SRAM views are typical only, and the LVS check traces metal to pins without
a deck. Releases 1.0 and 1.1 were not run again.
