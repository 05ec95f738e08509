===========================================
R15 Budget ECO at the partition pins
===========================================

The top's flow gained a budget ECO stage, ``14_budget``, after its ECO
stage, so that the top meets the partition's port budgets at every pin of
the eight instances and not only flat timing (commits ``ae33b26`` and
``5efb503``). The top was then signed off with ``--record`` on the new
layout.

1 Starting point
================

The layouts of commit ``53101e9`` were first rebuilt from an empty build
folder on a replaced machine, with ``make signoff`` on six tool threads.
Every checkpoint came out byte for byte as in run R14, both sign-off runs
gave SIGNOFF PASS with the figures of R14 (top setup +42.5 ps, hold
+8.8 ps), and ``make check_all`` failed on the port budgets alone, as in
R14::

   check_port_budgets: FAIL (256 of 13056 bounds missed, worst margin -14.6 ps at u_bank0/scan_in[3] input early, func FF; 4 pins unconnected inside and 2 held by case analysis left untimed)

2 Cause
=======

The top's repair times a partition through its timing views, whose hold
constraint at an input pin is the partition's real need there. The budget
that the partition was closed against asks more: an input may arrive no
earlier than 47.05 ps after the partition's mean clock arrival, at SS and at
FF. A short connection from the spine, or from the top's own ``scan_in``
ports, then meets flat hold with the partition's own margin and still
arrives before the bound. The top's flow never measured the budgets, so
nothing repaired them (``r09_port_budgets.rst``, section 8).

3 Fix
=====

The new stage measures the ECO stage's layout flat, with both levels'
netlists and the flow's own extraction, by the port budget check's own
script (``signoff/checks/port_budgets.tcl``) at SS and FF in both modes.
``flow/classifier/budget_pins.py`` lists every pin whose early margin lies
under the target with the delay that it lacks, and stops the stage if that
delay would leave less than 30 ps of late margin. ``budget_eco.tcl`` puts
the smallest ``HB`` delay cell whose delay at FF covers the need (12, 18,
25 and 33 ps for ``HB1xp67`` to ``HB4xp67``, in series beyond that) in front
of each such input pin, or in front of the loads of each such output pin,
repairs the electrical limits once more, and routes only the changed nets.
The stage's inputs are stamped like those of every other stage.

The flow's extraction and sign-off's differ. On the layout of R14 the early
margins from the flow's extraction lay up to 7.1 ps above sign-off's (at
``u_bank0/scan_in[3]``), and the mean clock arrival of the end banks read
up to 13 ps later in sign-off's (``u_bank0``: 310.3 ps against 323.2 ps at
FF; ``u_bank2``: 307.9 ps against 310.8 ps). Both extractions take the
vias' resistance from the kit; the flow's read 3.5% less capacitance on the
partition's clock root net (10.72 fF against 11.11 fF). The target is
therefore 13 ps: 5 ps of margin and 8 ps for the extraction.

4 Trials and the recorded run
=============================

Two trials were made in a build folder of their own from the layouts of
R14. Both read the same slack in the flow before and after the stage (setup
+41.0 ps at SS, hold +13.9 ps at FF), with no routing violation. Sign-off's
``slack`` and the port budget check on its parasitics were run on the second
trial's layout alone.

============================= ================ ================ ================
Figure                        R14 layout       target 5 ps      target 13 ps
============================= ================ ================ ================
pins delayed                  --               394              756
worst early margin, flow's    -8.5 ps          +4.3 ps          +7.1 ps
extraction
bounds missed, flow's         394 under 5 ps   0 of 13,056      0 of 13,056
extraction
worst margin, sign-off's      -14.6 ps         not measured     +6.4 ps
extraction
bounds missed, sign-off's     256 of 13,056    not measured     0 of 13,056
extraction
sign-off setup, hold          +42.5, +8.8 ps   not measured     +40.1, +8.5 ps
============================= ================ ================ ================

With the 13 ps target the cells went in front of the inputs ``probe_data``
(275), ``ctl_wdata`` (255), ``ctl_addr`` (88), ``ctl_op`` (24),
``scan_in`` (11), ``hit_credit`` (3), ``probe_valid`` (3) and ``ctl_valid``
(1), and behind the outputs ``ctl_rdata`` (47), ``hit_data`` (44),
``hit_valid`` (3), ``probe_hold`` (1) and ``ctl_done`` (1): 526 ``HB1xp67``,
187 ``HB2xp67`` and 43 ``HB3xp67``.

The first recorded run of the top on that layout failed ``electrical``, and
it was stopped::

   fail slew/func/SS: 2 pins over; worst _36071_/A 0.3258 ns (at most 0.32), budget_delay52170/Y 0.3246 ns (at most 0.32)

The delay cell of ``u_bank2/ctl_rdata[6]`` stood next to the pin and drove
the 64 um to its load, and the flow's own report had shown the same net at
340 ps. Delay cells of outputs now stand in front of the loads, and the
stage repairs the limits after the insertion (commit ``5efb503``). The
rebuilt top had no limit violation in the flow's report, with the same pins
delayed and the same slack.

The top's run with ``--record`` on the rebuilt layout (``make
classifier_routed`` in the reference build, then ``signoff run
signoff/classifier.toml -j 8 --record``, 84 min with other runs beside it)
gave SIGNOFF PASS, and ``make check_all`` on its parasitics passed all
seven checks. The partition was not rebuilt and keeps its run of the same
day, byte for byte that of R14, which gave SIGNOFF PASS again::

   SIGNOFF PASS classifier: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   check_port_budgets: PASS (0 of 13056 bounds missed, worst margin 6.4 ps at u_bank3/probe_data[35] input early, func FF; 4 pins unconnected inside and 2 held by case analysis left untimed)
   check_all: PASS (7 checks)

The top's figures before and after are given in the following table. The
figures of R14 are those of the rebuild of section 1.

================================= ===================== =====================
Figure                            R14                   R15
================================= ===================== =====================
setup slack, func, SS             +42.5 ps              +40.1 ps
hold slack, func, FF              +13.1 ps              +13.1 ps
removal slack, shift, FF          +8.8 ps               +8.8 ps
placed cells                      43,923                44,679
cell area                         6,932.7 um2           6,980.8 um2
wire length                       1,016,152 um          1,018,157 um
vias                              481,451               486,615
router violations, DRC judged     0, 0                  0, 0
static drop, VDD and VSS          2.00%, 2.02%          2.00%, 2.02%
power                             592.8 mW              592.8 mW
mutants caught, all and control   27 of 30, 19 of 20    27 of 30, 19 of 20
port budgets missed               256 of 13,056         0 of 13,056
worst port budget margin          -14.6 ps              +6.4 ps
flat timing, setup, func, SS      +49.7 ps              +46.5 ps
flat timing, hold, func and       +13.0 ps, +1.4 ps     +13.0 ps, +1.4 ps
shift, FF
================================= ===================== =====================

The worst setup path is the same (``hdr_data[64]`` into the header
register) and 2.4 ps slower after the stage, which adds no cell on it; the
cause was not traced. The smallest late margins of the budgets after the stage are
+52.7 ps at ``u_bank0/scan_in[2]`` and +86.1 ps at ``u_bank7/scan_out[1]``.
The screening guard of ``budget_pins.py`` was seen to stop the stage once:
with a guard of 100 ps in place of 30 on the ECO stage's tables it listed
the four ``scan_in`` pins of ``u_bank0`` as without late margin and exited
with an error.

The figures of ``runs/signoff.csv`` for the top were recorded from this run.
Its layout is that of commit ``5efb503``; commit ``d3b7dc8`` changed the
late-margin screening and chooses the same 756 pins, and the release run
(R16) rebuilt it from a fresh clone.

5 Left open
===========

- The budget ECO reads the flow's extraction, which differs from sign-off's
  by up to 7.1 ps at the pins, and its target allows 8 ps for it. A larger
  difference on another layout would show as a miss in ``check_port_budgets``.
- The late cost of a delay cell is screened with a factor on its FF delay.
  Between the flow's extraction before the stage and sign-off's after it,
  delayed pins lost up to 91 ps of late margin and pins without delay cells
  up to 57 ps, so the factor does not bound the loss; the check on
  sign-off's parasitics judges it.
- The picture of the top is not repeated here: the delay cells are too small
  to show at the scale of the layout picture (``doc/classifier_routed_r16.png``
  is the release run's).
