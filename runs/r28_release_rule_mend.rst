==========================================================================
R28 Release 2.0 with the control engine's release rule mended, release run
==========================================================================

After a core reset, an APB access whose ``req`` rose at the ``pclk`` edge
at which the APB port's copy of its reset catcher rose never completed: the
control engine left its release state only when it saw ``req`` low and the
copy high at one ``clk`` edge, and the two levels reached it together. The
engine's release rule was mended (commit ``6c71198``), the top bench's
``handshake`` run got accesses at each of the first eight ``pclk`` edges
after a core reset (commit ``bf21d64``), a crossing check with
synchronizers that resolve one edge late was added (commit ``f69a26b``),
the top was laid out again from synthesis, and release 2.0 was run again
from a fresh clone of commit ``f69a26b``. The partition's RTL did not
change.

1 Fault and mend
================

The new accesses begin at each edge R+1 to R+8, where R is the last
``pclk`` edge before ``rst_n`` rises: a ``STATUS`` read and a ``DATA3``
write at each, after resets of 2.3 ns and 61.7 ns, with ``pclk`` running
or stopped through the reset, 64 in all. On the RTL before the mend (commit
``184f811`` with the new bench) the run ended ``BENCH FAIL (8 errors)`` on
rtl/ and on release 2.0's patched copy, one line for each access begun at
R+2::

   ERROR 6209000 cycle 6598: STATUS read begun at R+2 after a 2.3 ns core reset
     (rst_n rises 0.5 ns after R) did not complete in 40 pclk cycles
   accesses after a 2.3 ns core reset, R+1 to R+8 (read, write; S served,
     E error, T none): EE TT SS SS SS SS SS SS

After the mend every access completes, on both sources and in all four
rounds::

   accesses after a 61.7 ns core reset with pclk stopped, R+1 to R+8 (read,
     write; S served, E error, T none): EE SS SS SS SS SS SS SS
   BENCH PASS

The engine now leaves its release state when it has seen ``req`` low at
that edge or at any edge since it last saw a request in idle (a flag that
a core reset sets), has seen the port's copy low since the reset, and sees
it high at that edge. No rule needs two synchronized levels at one edge.
The port holds ``req`` low in every ``pclk`` cycle in which the copy is
low, so a request raised before the port saw the reset has fallen before
the copy rises again, and one seen after that was raised once the port had
left the reset. A normal access leaves the release state at the same edge
as before, so register accesses keep four wait states, which the new
accesses check from R+3 on.

``make check_crossing_skew`` runs the ``handshake``, ``core_reset`` and
``apb_reset`` runs with a bound module that holds back, by one edge, half
of the changes that a synchronizer's first flop takes within 1 ns of its
input's change, and half of the catchers' releases within 1 ns of their
pin's rise, each synchronizer on its own. On the RTL before the mend the
``handshake`` run failed with 8 errors there: besides accesses at R+2, a
read begun at R+3 after the 61.7 ns reset, whose ``rst_n`` rose 0.5 ns
before R+1, hung (the port's catcher could be held one edge more there),
and one write at R+2 was served (its request held back). On the mended
RTL all three runs pass on both sources; the module held back 164
changes of the request, 66 of the port's copy, 36 of the core's catcher and
4 of the port's catcher in the ``handshake`` run. The acknowledge
synchronizer and the APB reset's catcher saw no change within 1 ns of an
edge in that run.

2 Places where the handshake meets two levels
=============================================

Every place where the handshake combines two synchronized levels, or needs
one to change before another, was read in the RTL, on both sides and for
both resets.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Place
     - Order it needs
     - What gives it
   * - core, release after a core reset
     - the port's copy low, then high; no request taken in between
     - the port holds ``req`` low while the copy is low (mended here)
   * - core, release after an access
     - ``req`` seen low since the access was taken
     - the flag keeps a low seen at any edge (mended here)
   * - core, command whose ``req`` falls
     - one level, sticky flag
     - ``req`` low for a ``pclk`` cycle at least
   * - port, ``ack`` and its catcher
     - none at one edge; ``req`` is raised only with ``ack`` low and the
       catcher high, and the catcher wins
     - a stale ``ack`` after a core reset ends within four ``clk`` edges,
       before the port may raise ``req``
   * - port, ``ack`` synchronizer cleared by an APB reset
     - the core drops ``ack`` before the port samples it again, one
       ``pclk`` period after its reset dropped ``req``
     - at most four ``clk`` edges against one ``pclk`` period: the
       specification's clock ratio, now stated as more than four ``clk``
       periods (10.6 at the rated periods), was more than three before

The stale ``ack`` of the last row needs more than four ``clk`` periods in
a ``pclk`` period, which the rated clocks give; no run varied the ratio.
On the release 1.0 RTL of commit ``c0dc7df`` (no handshake mend) the new
accesses all complete (``EE SS SS SS SS SS SS SS`` in each round), since
its core waited for ``req`` low alone, while the run's earlier cases fail
there as in R27.

3 Layout of the top
===================

The first layout of the mended top, with R27's settings, closed the flow at
+14.1 ps and passed sign-off's setup (+32.3 ps at SS) but failed its slack
check on one removal path::

   FAIL  slack        44 of 45 items passed, 181 s
           fail removal/shift/FF: -0.003885 ns (at least 0), rst_n to
           u_core_reset.catch_n$_DFF_PN0_/RESETN; 1 of 2 endpoints miss

In ``shift`` the raw ``rst_n`` is an ordinary input whose delay refers to
the clock pin of a register that the port budget chose, and the first flop
of the core reset synchronizer, behind two delay cells, had its leaf clock
49 ps after that pin (0.435 against 0.386 ns). The layout's own ECO repairs
hold in ``shift`` but does not see this check, since the flow's constraints
cut the reset's removal in ``func``. A third delay cell in series at each
synchronizer's clear pin (commit ``29ca96a``) closed it. Both layouts ran
from synthesis; they part at the tree repair, where the third cells enter.

=============================== ==================== ====================
Figure                          first layout         ``29ca96a``
=============================== ==================== ====================
global route, after repair      -43.0 ps             +2.1 ps
ECO, flow's extraction          +33.7 ps             +35.4 ps
final, flow's extraction        +14.1 ps             +35.4 ps
sign-off setup at SS            +32.3 ps             +43.1 ps
sign-off removal, shift, FF     -3.9 ps              +5.9 ps
cell area, flow's (with taps)   7,460.8 um2          7,453.3 um2
=============================== ==================== ====================

4 Release run
=============

The release run was made from a fresh clone of commit ``f69a26b`` with the
locked limits beside it, ``build/`` an empty link and an empty ``HOME``,
as in R27. Its top's recorded figures were written by sign-off's
``--record`` on the same layout at commit ``eec4501``, and its ``record``
check passed. Times are read from the run's step log.

===================================== ======================================= ============
Step                                  Result                                  Time
===================================== ======================================= ============
``make ci``                           15 passed                               16 min 38 s
``make signoff``, release bars        partition PASS, top FAIL on its goal    63 min 16 s
``make handoff``                      23 views, all checked                   31 s
===================================== ======================================= ============

The partition came out byte for byte as in R22 to R27 (``final.def``
SHA-256 ``19d2d9999865...``) and ended SIGNOFF PASS with ``--release``, 29
passed (setup +5.5 ps, hold +14.3 ps, 57.99 mW). The top (``final.def``
``710f077a595c...``, equal to the layout of commit ``29ca96a`` in section
3) passed 29 checks and failed one, its die goal, which stands on
``signoff/pending``::

   PASS  bench        15 of 15 items passed, 298 s
   PASS  slack        45 of 45 items passed, 330 s
   PASS  gatesim      22 of 22 items passed, 1211 s
   PASS  ir           2 of 2 items passed, 1423 s
   PASS  mutants      2 of 2 items passed, 2346 s
   FAIL  goals        3 of 4 items passed, 0 s
           fail die_area_um2: 2.0847e+05 (at most 1.931e+05) [open: ...]
   SIGNOFF FAIL classifier_compact (not signed off): 29 passed; failed: goals

Sign-off's bench check noted that the top's runs took 42 s in all, over the
40 s beyond which it calls gatesim and mutants slow; the ``handshake`` run
grew from 6,077 to 21,924 ``clk`` cycles with the new accesses.

5 Figures
=========

The main figures are listed below beside R27's. Timing is sign-off's, setup
at SS and hold and removal at FF, and the flat figures come from ``make
check_all_compact``.

=================================== ============================ ============================
Figure                              R28                          R27
=================================== ============================ ============================
top setup                           +43.1 ps (``res_ready`` into +31.6 ps
                                    the hit collector)
top hold, func and shift            +13.8 ps (``apb_pwrite``     +14.8 ps
                                    into the request bus)
top removal in shift                +5.9 ps (``rst_n``)          +35.8 ps (``presetn``)
top cell area (sign-off)            7,087.0 um2                  6,888.1 um2
synthesized cells                   26,705                       26,715
wire length                         996,945 um                   946,568 um
power                               593.3 mW                     593.6 mW
static drop, VDD and VSS            1.50%, 1.33%                 1.50%, 1.33%
flat setup at SS                    +49.6 ps                     +31.7 ps
flat hold at FF, func and shift     +13.7, +2.2 ps (removal of   +14.3, +14.3 ps
                                    ``rst_n``)
port budgets, worst pin             +9.9 ps at                   +7.2 ps at
                                    ``u_bank4/ctl_rdata[18]``    ``u_bank3/probe_data[51]``
top chains 4 to 7, chain 8          2,357 each, 91               2,356 to 2,357, 91
top mutants                         28 of 30, 20 of 20           28 of 30, 20 of 20
=================================== ============================ ============================

With the mend's flag the four top chains in the ``clk`` domain hold 2,357
flops each. The removal margin at the core reset synchronizer is the top's
smallest: its leaf clock still comes 64 ps after the clock pin that the
port budget chose for the input delays, and the three delay cells give 93
ps (section 3). The surviving mutants are those of R27: an inverted bit of
a FIFO entry's reset value in the hit collector and ``~scan_mode`` stuck at
1 in the hit store's write enable, which sign-off's bench does not reach in
scan mode.

6 Own checks, hand-off and CI
=============================

``make check_all_compact`` passed: scan through all 13 chains with 0 bits
wrong, no unknown output after reset, probe latency 8 cycles at all eight
banks, SLVT 0%, flat timing in both modes at SS and FF, the floorplan
checks (0 faults, channels 11.718 um, partition 52.2%), 0 of 13,056 budget
bounds missed and the counter proof. ``make handoff`` wrote and checked the
23 views (320 and 448 clock arcs). ``make ci`` passed its 15 steps in the
release run, ``crossing`` and ``crossing_skew`` among them, and
``.ci/run`` passed 15 of 15 in 14 min 45 s on a fresh clone of commit
``22e7dc9`` with an empty ``HOME``.

The routed top is shown below at one pixel a micron.

.. image:: images/r28_classifier_compact_routed.png
   :alt: routed release 2.0 top of the release run R28

7 Not run or not checked
========================

The top is not signed off: its die of 208,472 um2 misses the goal of
193,100 um2, as in R27. The late synchronizers of ``make
check_crossing_skew`` are a model of metastability, one edge at most and
only within 1 ns of a change; the acknowledge synchronizer was held back
in the ``apb_reset`` run only (32 changes), and the APB reset's catcher in
no run. No run varied the clock ratio. The case in which the APB reset
acts at the fourth edge although the master began an access at the first
edge after ``presetn`` rose needs a pulse shorter than a flop's setup and
recovery windows, and was neither simulated nor mended. DRC ran on 437 of
the top's 2,184 windows, the SRAM views are typical only, and the LVS
check traces metal to pins without a deck. Releases 1.0 and 1.1 and
release 2.0's R27 layouts were not run again.
