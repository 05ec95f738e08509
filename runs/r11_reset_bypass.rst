=============================================
R11 Reset synchronizer bypass in kept cells
=============================================

The scan bypass of ``reset_sync`` is now an ``AO22x2_ASAP7_75t_R`` fed by an
``INVx1_ASAP7_75t_R`` on ``scan_mode``, both instantiated by name in the
wrapper (commit ``dc93b48``). The top was synthesized, laid out to its final
stage on the partition's finished build and views, and checked on commit
``69e711d``. The reason for the change after the RTL freeze is given in
*Header-rule stage: top floorplan and flow*, section 8.3.

1 Cause
=======

Written as ``scan_mode ? rst_in_n : last_n``, the core reset synchronizer's
bypass was merged by synthesis into an ``AO222`` with the consensus term
``rst_in_n & last_n``. Case analysis on ``scan_mode`` can't cut that term, so
in the functional mode the timer saw ``rst_n`` reach every register and
partition, and the constraints bounded it to two core periods. Sign-off's
crossings check took those paths on trust from an ``other`` entry, listed
without proof.

2 Fix
=====

With the kit cells in the wrapper, synthesis keeps them as placed, and the
timer disables the arc from ``A2`` (``rst_in_n``) once ``A1`` (``scan_mode``)
is held at 0. Synthesis also keeps them under a don't-touch, which changes
nothing in the netlist today (the two netlists are byte-identical) and holds
the cells if logic cells are ever rebuilt. The ``other`` crossing entry was
removed.

The bound on ``rst_n`` and ``presetn`` stays in the functional mode, and now
covers only the clear pins of the three first flops. A layout without it
failed at tree repair, and the run was stopped there. Its worst path was the
recovery check from ``rst_n`` at
``u_apb.u_core_reset_catch.catch_n$_DFF_PN0_/RESETN``::

   SLACK slow setup -366.5 ps hold 43.0 ps

The APB port's catcher is clocked by ``pclk``, so ``rst_n`` met the
handshake's one core period, counted from an input delay that already holds
the clock tree's latency. Without the false path on hold, the flow's hold
repair also put six buffers before the core catcher's clear pin, for a
removal check of an asynchronous release.

The partition was checked for the same pattern and does not have it. Its
``rst_n`` is registered at the pin and acts as a synchronous reset, its
``scan_mode`` only gates the SRAM chip enables, and its constraints hold no
exception on ``rst_n``.

3 Results
=========

The timer was run on the synthesized netlist in the functional mode, with the
reset bound taken out, to list the endpoints that each raw reset reaches. The
counts are given in the following table.

==========================  ==========================  ==========================
Port                        Before (``374cca6``)        After (``69e711d``)
==========================  ==========================  ==========================
``rst_n``, max paths        9,247                       2 (both catchers' clear pins)
``presetn``, max paths      1                           1
==========================  ==========================  ==========================

The netlist holds three ``u_bypass`` and three ``u_bypass_select`` cells,
one pair in each synchronizer, and ``rst_n`` drives only the two ``A2`` pins
and the two clear pins. The timer lists the arc ``A2`` to ``Y`` of each
bypass cell as disabled by the constant ``A1=0``. The layout kept all six
cells. Repair resized the two on the APB side to ``AO22x1`` and moved the
core's to LVT.

Lines from sign-off's early check on the synthesized netlist, its function
checks, its checks of the final layout (two runs), and the project's reset
check::

   PASS  exceptions   3 of 3 items passed, 57 s
   PASS  constrained  19 of 19 items passed, 58 s
   PASS  sdc          21 of 21 items passed, 58 s

   PASS  design       14 of 14 items passed, 14 s
   PASS  bench        13 of 13 items passed, 60 s

   PASS  crossings    7 of 7 items passed, 67 s
   PASS  electrical   13 of 13 items passed, 356 s
   PASS  slack        45 of 45 items passed, 357 s
   PASS  structure    6 of 6 items passed, 35 s
   PASS  equiv        6 of 6 items passed, 56 s
   PASS  rtl          6 of 6 items passed, 68 s

   check_reset_x bloom_bank: PASS (932 cycles checked, 0 unknown, 2 commands done, 4 filter results)
   check_reset_x classifier: PASS (3293 cycles of the core outputs and 3259 of the APB outputs checked, 0 unknown, hdr_ready high for 1212 cycles)

The figures before and after are compared in the following table. Before is
the whole sign-off run of the final layout in the main build, and after is
``--only crossings,slack,electrical`` on the final layout of ``69e711d``.
Slack is in ps.

================================  ================  ================
Figure                            Before            After
================================  ================  ================
Setup, func SS                    +19.0             +15.7
Hold, func FF                     +14.3             +14.4
Setup, shift SS                   +4,867.6          +5,527.0
Hold, shift FF                    +14.3             +9.2
Crossings, total                  13,324            4,079
Crossings, ``other/rst_n``        9,245             0
Crossings, ``reset``              3                 3
Exceptions, excepted endpoints    10, 19,634        10, 1,142
Cells, synthesis                  26,162            25,860
Cells, final layout               58,500            62,037
Cell area, final layout (um2)     7,239.9           7,486.3
================================  ================  ================

The worst hold is now the shift mode's removal check of ``presetn`` at
``u_apb_reset.catch_n`` (+9.2 ps at FF, +14.5 ps before). The exception
counts are from the early check (before on the synthesized netlist of
``374cca6``). Most of the extra cells were added by tree repair (3,305
against 45 before), for a cause that was not isolated.

4 Not run
=========

Equivalence and the RTL comparison hold ``scan_en`` and ``scan_mode`` at 0,
so the bypass itself (``scan_mode`` at 1) was checked only by the shift-mode
timing. The whole sign-off run was not made, so gatesim, coverage, mutants, the
layout checks, power and IR drop were not repeated on this layout. Section
8.3 of the floorplan note and the module table of the specification were not
changed, and still describe the merged bypass.
