======================================================================
R29 Spacing of core resets, the reset_spacing run and the release run
======================================================================

When a second core reset fell within the first few ``pclk`` cycles after
a first one ended, a register write raised between the two ended with
``apb_pslverr`` and still took effect. The release rule of the control
engine (run R28) counts the low of the APB port's reset copy that it sees
after its own reset, and that low could still be the first reset's. The
spacing of core resets is now a rule of the interface description (section
6.1): ``rst_n`` stays high for at least five rising ``pclk`` edges between
two pulses. The RTL and the layouts stay as they are. The top bench got a
``reset_spacing`` run (commit ``9d4bedd``), ``make check_reset_spacing_bad``
shows it failing under the limit (commit ``38a116a``), and release 2.0 was
run again from a fresh clone of commit ``77f2f38``.

1 Fault
=======

R is the last ``pclk`` edge before ``rst_n`` rises at the end of the first
pulse. The APB port's reset chain rises at R+3 or R+4 and its registered
copy at R+4 or R+5. A second pulse that falls before that ends in the core
within a few ``clk`` cycles, while the copy still shows the first reset,
and the engine takes that low as its own. If the port left the first reset
before it sees the second, it raises ``req`` for an access in that gap, the
engine takes it when the copy rises, and the port then sees the second
reset and ends the access with ``apb_pslverr``.

The ``reset_spacing`` run begins a ``DATA3`` write at each edge from R+1
until both resets are over, in six rounds: first pulses of 2.3 and 61.7 ns,
second pulses of 0.35 to 3.35 ns (23.35 ns in the last round) at several
phases, and ``pclk`` running, stopped through the first pulse, stopped for
35 ns after R+2, or stopped through the second. With the second pulse after
R+2 (``+reset_gap_edges=2``) it fails on rtl/ and on the release 2.0 copy::

   ERROR 2449000 cycle 2602: DATA3 reads e7230220 after the DATA3 write begun
     at R+2, between a 2.3 ns core reset and a 2.35 ns one 6.20 ns after R+2
     ended with apb_pslverr
   writes from R+1 to R+7, second pulse after R+2, round 0 (S served,
     E error, T none): EEESSSS
   BENCH FAIL (4 errors)

Rounds 0 to 3 fail, round 3 with ``pclk`` stopped after R+2, so a time
alone can't give the limit. After R+3 the run fails with 2 errors. After R+4
it passes, also with half of the late changes held back, and fails with
every catcher release held back (section 2). At the limit it passes on both
sources, with and without late synchronizers::

   writes from R+1 to R+10, second pulse after R+5, round 0 (S served,
     E error, T none): ESEEEEESSS
   writes from R+3 to R+10, second pulse after R+5, round 3 (S served,
     E error, T none): EEEESSSS
   BENCH PASS

2 Limit
=======

A mend in the RTL would have needed the engine to tell one reset's low
from the next, a new layout of the top and sign-off again. The
requirements set no spacing of core resets, so the limit was stated
instead. After the fifth edge the copy has risen, at the latest at the edge
after which the second pulse falls. The engine leaves that reset at least
three ``clk`` cycles after the pulse ends, samples the copy high first, and
takes the next low as the second reset's. The limit counts edges, so a
stopped ``pclk`` only delays the second pulse.

A sweep outside the repository tested the limit on rtl/ and on the release
2.0 copy. It ran the bench's checks with reads as well as writes, first
pulses of 0.4 to 80 ns, ``rst_n`` rising from 0.01 to 9.99 ns after R, 26
fall phases after the gap's edge from 0.001 to 9.99 ns, second pulses of
0.3 to 30 ns, and ``pclk`` running or stopped in seven ways. Each setting
was run with no late synchronizers and with 50% and 100% held back, the
last making every catcher release late. Its simulations are not part of
the repository.

========== ======================== ========================== ==========================
Gap        no late synchronizers    50% held back              100% held back
========== ======================== ========================== ==========================
5 edges    0 of 21,528 failed       0 of 28,808 failed         0 of 28,808 failed
4 edges    0 of 6,864 failed        853 of 10,088 failed       1,621 of 10,088 failed
3 edges    84 of 2,808 failed       78 of 2,808 failed         1,633 of 5,928 failed
========== ======================== ========================== ==========================

At four edges every failure needs the port's chain to release one edge
late, which takes ``rst_n`` rising less than 1 ns before R+1, and a short
second pulse. Five edges is therefore the least that holds. The sweep held
a catcher back by one edge at most.

3 Release run
=============

The release run was made from a fresh clone of commit ``77f2f38`` with the
locked limits beside it, ``build/`` an empty link and an empty ``HOME``.
The bench changed and the RTL only in one comment, and synthesis gave the
netlist of R28 byte for byte. Times are read from the run's step log.

===================================== ======================================= ============
Step                                  Result                                  Time
===================================== ======================================= ============
``make ci``                           16 passed                               15 min 45 s
``make signoff``, release bars        partition PASS, top FAIL on its goal    58 min 59 s
``make handoff``                      23 views, all checked                   39 s
===================================== ======================================= ============

Both layouts came out as in R28: the partition's ``final.def`` SHA-256
``19d2d9999865...`` and the top's ``710f077a595c...``, and the top's GDS
differs from R28's only in its time stamps. The partition ended SIGNOFF
PASS with ``--release``, 29 passed, with R28's figures (setup +5.5 ps,
hold +14.3 ps, 57.99 mW). The top passed 29 checks and failed its die goal,
which stands on ``signoff/pending``, and every figure is R28's (setup +43.1
ps at SS, hold +13.8 ps in ``func`` and removal +5.9 ps in ``shift`` at FF,
drop 1.50% and 1.33%, 593.3 mW, mutants 28 of 30 with the same two
survivors)::

   PASS  slack        45 of 45 items passed, 326 s
   PASS  bench        16 of 16 items passed, 393 s
   PASS  gatesim      24 of 24 items passed, 1238 s
   PASS  mutants      2 of 2 items passed, 2179 s
   FAIL  goals        3 of 4 items passed, 0 s
           fail die_area_um2: 2.0847e+05 (at most 1.931e+05) [open: ...]
   SIGNOFF FAIL classifier_compact (not signed off): 29 passed; failed: goals

The bench check ran the 12 runs in 32 s and gave no note (42 s in R28, on
a machine with other work running). ``make check_all_compact`` passed with
R28's figures: flat setup +49.6 ps at SS, hold +13.7 ps in ``func`` and
+2.2 ps in ``shift`` (the removal of ``rst_n``) at FF, 0 of 13,056 budget
bounds missed (worst +9.9 ps at ``u_bank4/ctl_rdata[18]``), chains 4 to 7
of 2,357 flops with 0 bits wrong, latency 8 at all banks, SLVT 0%.
``make ci`` passed its 16 steps, ``reset_spacing_bad`` among them, and
``.ci/run`` passed 16 of 16 in 14 min 50 s on a fresh clone of commit
``439f0c3`` with an empty ``HOME``.

The routed top, the same as R28's, is shown below at one pixel a micron.

.. image:: images/r29_classifier_compact_routed.png
   :alt: routed release 2.0 top of the release run R29

4 Not run or not checked
========================

The top is not signed off, since its die misses the goal as in R28. The
block does not check the spacing of core resets, which the chip must keep.
The sweep of section 2 held a catcher back by one edge at most and did not
apply an APB reset or scan mode. Everything else that R28 left open stands.
