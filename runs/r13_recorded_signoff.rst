==========================================
R13 Sign-off of both levels, recorded
==========================================

Both levels were rebuilt on the shared stage scripts, the revised partition
budgets and the reset bypass in kept cells, and signed off with
``--record`` on six tool threads and ``-j 8``. The partition's run was
repeated once its pending row had gone, and the top's figures were recorded
at commit ``57478e0`` and committed in ``4f2d18f``. Two items failed on the
way, each mended at its cause before the run that recorded the figures.

1 Items mended
==============

The partition's first run failed ``electrical``. The flow's extraction had
left the net of ``rebuffer15/A`` under its limit, and sign-off read::

   fail slew/func/SS: 1 pins over; worst rebuffer15/A 0.2594 ns (at most 0.25)

A 25% slew margin in the partition's ECO (commit ``fa85939``) did not move
it. The net drives 15 ``SE`` pins of the scan flops, and under the case
analysis on ``scan_en`` the timer checks no slew on it, so no repair saw it.
The top already repaired its scan controls once more with the case analysis
lifted. That step moved to ``flow/common/setup.tcl`` for both levels (commit
``ea07e27``), and ``electrical`` passed.

The top's first run failed ``slack`` on the shift mode's removal check at the
first flop of the core reset synchronizer::

   fail removal/shift/FF: -0.020628 ns (at least 0), rst_n to u_core_reset.catch_n$_DFF_PN0_/RESETN

The flop's leaf clock now arrives 48 ps after the register that the port
budget counts from, and the one ``HB3xp67`` on the clear pin gave 43 ps at FF.
Each synchronizer clear pin now gets two in series (commit ``a9ccf83``). The
timer then read 0 misses, and that run was stopped to make the recorded one.

2 Results
=========

The verdicts and main figures of the two recorded runs are given in the
following table. Setup is at SS and hold at FF, both in ``func``.

============================ ===================== =====================
Figure                       ``bloom_bank``        ``classifier``
============================ ===================== =====================
verdict                      SIGNOFF PASS, 29      SIGNOFF PASS, 29
setup slack                  +16.7 ps              +42.5 ps
hold slack                   +14.6 ps              +8.8 ps
placed cells                 11,473                43,923
cell area                    2,198.8 um2           6,932.7 um2
wire length                  137,530 um            1,016,152 um
router violations            0                     0
DRC markers judged           0                     0
static drop, worst rail      0.16%                 2.02% (VSS)
power                        57.96 mW              592.8 mW
mutants caught               28 of 30              27 of 30
time                         5 min 36 s            37 min 28 s
============================ ===================== =====================

The top's run read the partition's report as PASS for ``levels``, and its
goals held: 3.524 cycles a packet sustained, 2.000 at peak, and a die of
241,394 um2 against 241,400. The partition's setup slack fell from the
+84.5 ps of R02 because the revised budgets give it 20% of the period at
``scan_in`` and 28% at ``scan_out``.

Lines from the two verdicts::

   SIGNOFF PASS bloom_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS classifier: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

3 Left open
===========

- The project's port budget check misses 256 of 13,056 bounds on these
  layouts, all early bounds of inputs at FF, by up to 14.6 ps
  (``r09_port_budgets.rst``, section 6).
- The top's hold slack of +8.8 ps at FF is the smallest margin of the run.
- SRAM timing, power and drop rest on the kit's typical-only SRAM views, and
  DRC ran on a sample of windows, as the reports' notes say.
