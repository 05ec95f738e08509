=========================================
R09 Port budgets at the eight instances
=========================================

The partition's port budgets were measured at every pin of the eight
``bloom_bank`` instances of the routed top with ``make check_port_budgets``,
on the layout of commit ``04e44e9`` (the reference build) and with sign-off's
parasitics of both levels at SS and FF. The four sessions (``func`` and
``shift`` at SS and FF) and the judge took 65 s on 2 threads, with at most
0.9 GB of memory. The check failed: 2,971 of 13,056 bounds were missed,
although flat timing of the same layout passes in both modes.

Lines from the check::

   check_port_budgets func MX: FAIL (worst margin -177.8 ps at u_bank6/scan_in[3], scan input late, SS; u_bank4 u_bank5 u_bank6 u_bank7)
   check_port_budgets func R0: FAIL (worst margin -122.4 ps at u_bank2/scan_in[3], scan input late, SS; u_bank0 u_bank1 u_bank2 u_bank3)
   check_port_budgets shift MX: FAIL (worst margin -463.4 ps at u_bank4/ctl_wdata[31], ctl input early, FF; u_bank4 u_bank5 u_bank6 u_bank7)
   check_port_budgets shift R0: FAIL (worst margin -489.7 ps at u_bank0/scan_in[3], scan input early, FF; u_bank0 u_bank1 u_bank2 u_bank3)

1 Margins
=========

The worst margin of each group over both directions, both sides and both
corners is given in the following table for each mode and orientation (R0
for ``u_bank0`` to ``u_bank3``, MX for ``u_bank4`` to ``u_bank7``). A negative
margin is a miss.

====== ====== ========== ================================ ========== ================================
Mode   Group  R0 (ps)    R0 worst pin                     MX (ps)    MX worst pin
====== ====== ========== ================================ ========== ================================
func   probe  -4.6       ``u_bank0/probe_hold``, hold FF  -7.0       ``u_bank6/probe_hold``, hold FF
func   filter +41.2      ``u_bank3/filter_tag[0]``, hold  +44.6      ``u_bank4/filter_tag[0]``, hold
func   hit    -21.6      ``u_bank2/hit_data[23]``, hold   -22.6      ``u_bank5/hit_data[25]``, hold
func   credit +6.7       ``u_bank0/hit_credit``, early    -1.4       ``u_bank7/hit_credit``, early
func   ctl    -23.3      ``u_bank1/ctl_rdata[13]``, hold  -24.7      ``u_bank5/ctl_rdata[7]``, hold
func   rst_n  +1.1       ``u_bank3/rst_n``, late SS       +2.1       ``u_bank4/rst_n``, late SS
func   scan   -122.4     ``u_bank2/scan_in[3]``, late SS  -177.8     ``u_bank6/scan_in[3]``, late SS
shift  probe  -456.6     ``u_bank3/probe_data[46]``, FF   -455.4     ``u_bank4/probe_data[72]``, FF
shift  filter +41.2      ``u_bank3/filter_tag[0]``, hold  +44.6      ``u_bank4/filter_tag[0]``, hold
shift  hit    -21.6      ``u_bank2/hit_data[23]``, hold   -22.6      ``u_bank5/hit_data[25]``, hold
shift  credit -446.2     ``u_bank0/hit_credit``, early    -454.3     ``u_bank7/hit_credit``, early
shift  ctl    -463.6     ``u_bank3/ctl_addr[2]``, early   -463.4     ``u_bank4/ctl_wdata[31]``, early
shift  rst_n  -278.5     ``u_bank2/rst_n``, early FF      -282.2     ``u_bank5/rst_n``, early FF
shift  scan   -489.7     ``u_bank0/scan_in[3]``, early FF -455.3     ``u_bank4/scan_in[0]``, early FF
====== ====== ========== ================================ ========== ================================

Hold is the early side of an output. The early misses of inputs in ``shift``
are all at FF. On the late side every group but scan and ``rst_n`` keeps more
than 260 ps in ``func``, ``rst_n`` keeps 1.1 ps, and every group keeps more
than 2,300 ps in ``shift``.

2 Causes
========

The scan chain runs from bank to bank across the die and starts at the
top's ``scan_in`` ports, where the budget assumes a spine register within
450 um. The connection into ``u_bank6/scan_in[3]`` from ``u_bank5`` crosses
the middle of the die, some 570 um between the two banks' edges, through 18
repeaters, and arrives 742 ps after the mean clock of ``u_bank6``, against
565 ps. The partition's own input path is short, so the flat path still has
24 ps of slack. The same wires make ``u_bank5/scan_out[1]``
miss its output budget by 111 ps.

In ``shift`` the input early bound is 5% of the 10 ns period, 500 ps, which
no connection of the top reaches. The rule was derived for the 941 ps
functional period, and the partition's hold analysis in ``shift`` therefore
assumes 450 to 490 ps more delay outside than the top has.

The hold-side misses of up to 37 ps in ``func`` are of the same size as the
derate on the clock path that the top's registers share with the partition.
Flat timing credits it back as reconvergence pessimism at the endpoints (17
to 26 ps on the paths read, for example 25.9 ps from ``u_bank5/ctl_rdata[7]``
to ``u_link5``), and the check does not. The miss at ``u_bank0/scan_in[3]``
(-36.8 ps at FF) comes from the top's port with no such credit.

The scan budgets and the early rule of the shift mode are constraints of the
partition and were left unchanged. The failure is listed in
``signoff/pending`` under ``port_budgets``.

3 Budget cut by 20%
===================

The check was run again with every late bound cut by 20%
(``CHECK_BUDGET_SCALE=0.8``). The misses grew as shown in the following
table, and ``rst_n`` fell from a pass to a miss at every instance.

============================ ============ ============
Figure                       Full budget  Cut by 20%
============================ ============ ============
Bounds missed (of 13,056)    2,971        2,988
Worst late margin, func (ps) -177.8       -290.7
``u_bank0/rst_n`` late (ps)  +6.5         -106.5
============================ ============ ============

Lines from the run with the cut::

   func  u_bank0  R0     rst_n  input  rst_n               558.1   451.7  -106.5 SS   rst_n               231.6    47.0   184.6 FF
   check_port_budgets: FAIL (2988 of 13056 bounds missed, worst margin -489.7 ps at u_bank0/scan_in[3] input early, shift FF, late bounds x0.8; 4 pins unconnected inside and 2 held by case analysis left untimed)

The self-test step runs the cut in ``func`` at SS alone and passed on the
FAIL line (200 of 3,264 bounds missed).

4 Left open
===========

- The check fails on this layout until the scan budgets and the shift-mode
  early rule are revised.
- ``probe_data[3:0]`` have no connection inside the partition, and
  ``scan_en`` and ``scan_mode`` are held by case analysis, so none of them is
  timed.
- The top's reset ports are cut in ``func``, where the top bounds them as
  asynchronous inputs, and only the synchronized reset is judged there.

5 Revised budgets
=================

The partition's budgets were revised in both its constraints and its sign-off
settings, and the check now reads each share path by path with the timer's
reconvergence credit. In ``shift`` the early bound of inputs is the
functional one in absolute time (47.05 ps). In ``func`` the top takes 80% of
the period at scan inputs (752.8 ps) and 72% at scan outputs (677.5 ps).
The partition's own scan paths on its reference layout had 207.1 ps of setup
slack from ``scan_in`` and 129.3 ps to ``scan_out`` at SS against 60%, so
they keep 18.9 ps and 16.4 ps against the split. In ``shift`` its worst hold
slack from ``scan_in`` was 489.5 ps at FF against 500 ps, which is 36.5 ps
against 47.05 ps.

Lines from the check on the same layout::

   check_port_budgets func R0: FAIL (worst margin -36.8 ps at u_bank0/scan_in[3], scan input early, FF; u_bank0 u_bank1 u_bank2 u_bank3)
   check_port_budgets func MX: FAIL (worst margin -24.7 ps at u_bank5/ctl_rdata[7], ctl output early, SS; u_bank4 u_bank5 u_bank6 u_bank7)
   check_port_budgets: FAIL (728 of 13056 bounds missed, worst margin -36.8 ps at u_bank0/scan_in[3] input early, func FF; 4 pins unconnected inside and 2 held by case analysis left untimed)

The worst margins before and after are compared in the following table. The
``shift`` figures equal those of ``func`` except where given.

================ ========== ========== ========== ==========
Group            R0 before  R0 after   MX before  MX after
================ ========== ========== ========== ==========
probe            -4.6       -4.6       -7.0       -7.0
hit              -21.6      -21.6      -22.6      -22.6
credit           +6.7       +26.3      -1.4       +18.3
ctl              -23.3      -23.3      -24.7      -24.7
rst_n            +1.1       +31.9      +2.1       +32.3
scan, func       -122.4     -36.8      -177.8     +1.6
scan, shift      -489.7     -36.8      -455.3     +21.2
probe, shift     -456.6     -4.6       -455.4     -7.0
ctl, shift       -463.6     -23.3      -463.4     -24.7
Bounds missed    2,971      728
================ ========== ========== ========== ==========

The credit moved only inputs. The output hold misses (``ctl_rdata``,
``hit_data``, ``probe_hold``) are unchanged, because the required time at a
pin already holds the credit. They come from the top's spine registers,
clocked 30 to 40 ps after the mean of the partition's registers (for
example ``u_link5`` at 352.8 ps late against a mean of 310.7 ps at FF), a
skew of the top's own tree. The ``scan_in`` misses at ``u_bank0`` come from
the top's ``scan_in`` ports, which the top's constraints bound with
``-min 0`` in both modes, so only some 10 ps of wire lie outside the
partition. The partition cannot take that bound, since its own hold slack
from ``scan_in`` is only 36.5 ps at FF, so the top must supply the 47.05 ps.

The check was cut by 20% again on the ``func`` SS table and failed (193 of
3,264 bounds missed, worst -133.9 ps at ``u_bank5/scan_out[1]``).

6 Left open
===========

- The output hold misses need the top's spine clock moved toward the banks'
  mean, or a hold bound on those outputs below zero.
- The top's ``scan_in`` ports need an early delay of at least 47.05 ps or a
  hold delay inside the top.
- The scan split leaves 1.6 ps on the top's side at ``u_bank5/scan_out[1]``
  and 21.8 ps at ``u_bank6/scan_in[3]`` (731.0 ps with the credit).
- The partition's sign-off timing with the revised budgets was started but
  not seen to finish within this work.

7 Final layouts
===============

Both levels were then rebuilt and closed against the revised budgets, and
the partition's sign-off timing passed with them in run R13 (setup
+16.7 ps, hold +14.6 ps). ``make check_port_budgets`` on the final layouts,
with the parasitics of both levels from that run, gave the worst margins in
``func`` of the following table. Shift mode gives the same early figures.

============================ ============================ ============================
Group, direction, bound      R0 (``u_bank0`` to 3), ps    MX (``u_bank4`` to 7), ps
============================ ============================ ============================
probe in, early              +1.1                         -1.1
credit in, early             -2.7                         +5.9
ctl in, early                -8.3                         -9.0
scan in, early               -14.6                        +5.4
scan in, late                +129.7                       +188.1
scan out, late               +115.8                       +81.4
ctl out, early (hold)        +2.9                         +1.6
hit out, early (hold)        +5.9                         +3.0
rst_n in, late               +132.5                       +131.4
============================ ============================ ============================

Every late bound is met, and so are the output hold bounds that the earlier
layout missed. The check still fails::

   check_port_budgets: FAIL (256 of 13056 bounds missed, worst margin -14.6 ps at u_bank0/scan_in[3] input early, func FF; 4 pins unconnected inside and 2 held by case analysis left untimed)

All 256 misses are early bounds of inputs at FF. The top's hold repair works
on the partitions' timing views, which carry the partition's real input hold
needs rather than the 47.05 ps of the budget, so a few short spine
connections and the top's own ``scan_in`` ports arrive up to 14.6 ps before
the bound. Flat timing of both levels passes (hold +13.0 ps at FF in
``func`` and +1.4 ps in ``shift``), so the partition's own margin covers the
difference. The row ``port_budgets`` stays in ``signoff/pending``.

8 Trial of a 2% early bound
===========================

A trial lowered the early input bound to 2% of the functional period
(18.82 ps) in both modes, in a separate build on the scripts of commit
``e0964eb``, and rebuilt both levels. A bound of 0 was tried first, and the
partition's hold repair then met the 80% late bound of its scan inputs and
left hold 7.6 ps short at FF. With 2% both levels closed (sign-off's
``slack`` in that build: partition setup +12.4 ps and hold +8.2 ps, top
setup +19.2 ps and hold +15.2 ps) and flat timing passed, but the check
failed on the other side::

   check_port_budgets: FAIL (1038 of 13056 bounds missed, worst margin -31.7 ps at u_bank0/ctl_rdata[17] output early, func SS; 4 pins unconnected inside and 2 held by case analysis left untimed)

Every input bound was met, and the misses moved to the hold bounds of the
partitions' outputs (``ctl`` -31.7 ps, ``hit`` -23.4 ps, ``probe`` -18.6 ps,
``filter`` -13.2 ps), because the rebuilt top clocked its spine capture
registers later than the banks' mean again. Which side misses follows the
top's clock tree from one build to the next, since the top's repair works on
the partitions' timing views and never sees the budgets. The trial was
therefore not taken, and the budgets stay as in section 5. Closing them
needs the top's flow to time the partition pins against the budgets, or a
spine tree balanced to the banks' mean arrival.
