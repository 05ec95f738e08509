=========================================
Header-rule stage: top floorplan and flow
=========================================

1 Design
========

The top level ``classifier`` is an east-west strip that holds eight hardened
``bloom_bank`` partitions, nine SRAMs of its own and its standard cells. The
partitions stand in four columns of mirrored pairs, two columns at each end of
the strip, with a spine band between the two rows. The centre block between
columns 1 and 2 holds the two trie strips of 2048x39 SRAMs and the logic
column between them. Headers enter at the middle of the north edge, results
leave at the middle of the south edge, and APB and scan enter on the west
edge.

The flow is driven by ``flow/classifier.mk``, with one script a stage in
``flow/classifier/`` and the settings that ``scripts/floorplan_check_top``
also reads in ``flow/classifier/settings.tcl``. Every object is found by
query: the partitions by their names ``u_bank0`` to ``u_bank7``, the trie
SRAMs by master and by the field and level in their names, the hit store by
master. All lengths below are in um and were read off run R16 (section 9).

2 Outline
=========

The height is fixed by the partitions and the spine band, and the width by the
aspect ratio of 4:1 that the physical requirements ask for. With a partition
of width :math:`w_b` and height :math:`h_b`, the die is

.. math::

   H = 2 h_b + h_s, \qquad W = 4 H

with a spine band of :math:`h_s` = 24.84 um. The bank columns and their plain
channels take :math:`4 w_b + 2 c` of the width, with :math:`c` at most 12 um.
Each trie strip holds four SRAMs of 20.33 um, two pin channels and the gap
between its pairs, and a keep-out separates it from the bank column beside
it. The logic column takes what is left:

.. math::

   w_l = W - 4 w_b - 2 c - 2 k - 2 (4 \cdot 20.33 + 2 p + g)

The first placement gave a die of 680.6 by 225.7 um (3.0:1), because the
partition came out 90 um wide in place of the estimated 125 um and the plain
channels may not take up the difference. The room therefore goes to the
centre block, as the following table derives for the partition of the run of
section 9, 93.852 by 110.430 um. Wider pin channels give the level logic and
the repeaters of the request buses rows where the buses cross a trie strip,
the keep-outs beside columns 1 and 2 leave a routing channel where the buses
turn into the spine band, and the logic column spreads the header bus and the
crossbar's request and result buses over a wider front.

=============================== ============ ==========================================
Item                            Width (um)   Content
=============================== ============ ==========================================
bank column 0                   93.852       ``u_bank0`` north, ``u_bank7`` south
plain channel :math:`c`         11.988       routing only
bank column 1                   93.852       ``u_bank1`` north, ``u_bank6`` south
keep-out :math:`k`              12.000       routing only
source trie strip               151.320      two SRAM pairs, pin channels :math:`p` of 30 um, gap :math:`g` of 10 um
logic column :math:`w_l`        256.582      top logic, hit store
destination trie strip          151.320      mirror of the source strip
keep-out :math:`k`              12.000       routing only
bank column 2                   93.852       ``u_bank2`` north, ``u_bank5`` south
plain channel :math:`c`         11.988       routing only
bank column 3                   93.852       ``u_bank3`` north, ``u_bank4`` south
die                             982.476      by 245.700 um, 4.00:1
=============================== ============ ==========================================

``flow/classifier/floorplan.tcl`` computes the logic column from the
partition's LEF, so a resized partition moves the columns and keeps the ratio.
The spine band runs between the partitions' rows over the whole length, and
the core is the die. Macro origins are snapped down to a step of 0.432 um in x
(sites and M5 tracks) and 2.160 um in y (rows and M4 tracks), which keeps
mirrored copies on track and each plain channel at most 12 um. Snapping takes
0.324 um off the width of the formula.

3 Macros
========

3.1 Partitions
--------------

Each column holds a mirrored pair, as listed in the following table. The
north partition is R0 with its pins on its south edge, and the south partition
is MX so that its pins face north. The partition LEF has every signal pin on
its south edge, so all of them face the spine band.

=========== ====== ===== ================== ===========
Instance    Column Row   Lower left         Orientation
=========== ====== ===== ================== ===========
``u_bank0`` 0      north 0.000, 135.270     R0
``u_bank1`` 1      north 105.840, 135.270   R0
``u_bank2`` 2      north 782.784, 135.270   R0
``u_bank3`` 3      north 888.624, 135.270   R0
``u_bank4`` 3      south 888.624, 0.000     MX
``u_bank5`` 2      south 782.784, 0.000     MX
``u_bank6`` 1      south 105.840, 0.000     MX
``u_bank7`` 0      south 0.000, 0.000       MX
=========== ====== ===== ================== ===========

The RTL threads bank scan chains 0 to 3 from ``u_bank0`` to ``u_bank7``. The
banks run east along the north row and back west along the south row, so that
the chains start and end in column 0, beside the scan pins.

3.2 Trie strips and hit store
-----------------------------

The 2048x39 SRAMs are 20.33 by 166.6 um with all pins on their west edge and
cannot be turned. They stand in pairs that face a shared pin channel of 30 um,
the west SRAM MY and the east one R0, with 10 um between the pairs. The pin
channel holds the level's logic and the repeaters of the buses that cross the
strip, in rows of 28 um inside the 1 um keep-outs. Levels 0 and 1 stand next
to the logic column, and the destination strip mirrors the source strip. The
SRAMs are centred on the die's height at y = 38.880 um, as the following
table gives.

================================== ========== ===========
Instance                           Lower left Orientation
================================== ========== ===========
``u_trie_src.g_level[2]`` SRAM     211.680    MY
``u_trie_src.g_level[3]`` SRAM     261.792    R0
``u_trie_src.g_level[0]`` SRAM     292.032    MY
``u_trie_src.g_level[1]`` SRAM     342.576    R0
``u_trie_dst.g_level[1]`` SRAM     619.488    MY
``u_trie_dst.g_level[0]`` SRAM     670.032    R0
``u_trie_dst.g_level[3]`` SRAM     700.272    MY
``u_trie_dst.g_level[2]`` SRAM     750.384    R0
``u_collector.u_store`` hit store  486.864    R0
================================== ========== ===========

The hit store (8.36 by 28 um) stands at the south end of the logic column,
8.64 um above the south edge and under the result pins, with its pins facing
west into the column.

3.3 Keep-outs
-------------

Rows stop 1 um short of every macro, and row pieces under 14 um are removed,
because taps can't serve them. This empties the plain channels, the keep-outs
beside the trie strips and the gaps between trie pairs, except where they
cross the spine band. Taps stand every 25 um of row. The core grid keeps the
same 1 um from the partitions' edges, since an M3 strap 0.1 um from one put
the M5 pads of its via stack too close to the partition's M5.

4 Pins
======

The pins are placed in the groups of the following table. Inside a group the
pin placer orders them for wire length.

========= ===== ============ ===== ======================== =========================================
Group     Pins  Edge         Layer Range                    Ports
========= ===== ============ ===== ======================== =========================================
clock     1     north        M5    x = 491.20               ``clk``
header    123   north        M5    x = 364.91 to 617.49     ``hdr_*``, ``rst_n``
result    67    south        M5    x = 364.91 to 617.49     ``res_*``
west      107   west         M4    y = 112.43 to 133.27     ``apb_*``, ``pclk``, ``presetn``, ``scan_*``
========= ===== ============ ===== ======================== =========================================

``clk`` enters at the middle of the logic column, which is the middle of the
die, so the tree is even east and west. The header and result ranges are the
logic column less 2 um at each side, and the west range is the spine band less
2 um.

5 Power grid
============

5.1 Straps
----------

The grid reaches from the rows to the M9 mesh that the bumps feed, as listed
in the following table. Partitions and SRAMs block M1 to M4 (partitions also
M5), so the core grid's rails and M3 straps stop at them, while M6 to M9 pass
over everything.

====== ============================ ====== ======= ====== ======
Layer  Use                          Width  Spacing Pitch  Offset
====== ============================ ====== ======= ====== ======
M1     rails on the rows            0.018  \-      0.270  \-
M2     rails on the rows            0.018  \-      0.270  \-
M3     straps in cell areas         0.090  0.090   5.400  1.000
M5     straps over trie SRAMs       0.120  0.072   5.400  1.000
M5     straps over the hit store    0.120  0.072   2.160  0.500
M6     straps over the die          0.288  0.096   5.400  1.500
M6     straps over the hit store    0.288  0.096   2.160  0.500
M7     straps over the die          0.544  0.096   5.400  3.000
M7     straps over the hit store    0.544  0.096   2.160  0.500
M8     mesh                         2.000  1.240   6.480  1.000
M9     mesh, the top's supply pins  2.000  1.240   6.480  1.000
====== ============================ ====== ======= ====== ======

The SRAMs' supply pins are M4 stripes across their width, which the M5 straps
over them pick up. The partitions' supply pins are M5 straps over the whole
partition, which the M6 straps cross and join with V5 vias. The hit store
draws 6 mW from 8 by 28 um, and with the die's straps alone it was the worst
point of the grid, so it has close straps of its own up to M8. Vias between
M6 and M7 and between M7 and M8 stand at a cut pitch of 0.078 um, and between
M8 and M9 at 0.114 um, to keep the deck's cut spacing.

5.2 Power estimate and bumps
----------------------------

The power estimate of the following table takes the stated SRAM powers, an
assumed 15 mW of logic in each partition, and the top's own cells as the
timer gives them at its default activity.

====================================== ======== =================
Source                                 Power    Note
====================================== ======== =================
eight 2048x39 trie SRAMs               80 mW    stated, 10 mW each
hit store 64x64                        6 mW     stated
eight partitions, SRAMs                288 mW   stated, 36 mW each
eight partitions, logic                120 mW   assumed, 15 mW each
top cells                              42 mW    timer
total                                  536 mW   2.22 W/mm2, 766 mA at 0.70 V
====================================== ======== =================

The drop of a strap mesh fed at an array of bumps grows with the current of
each bump times the mesh's resistance, which goes about as the power density
times the square of the pitch. The top's share of the static drop is 2.4%, of
which a third is held back for the assumed partition logic and the real
activity of the top's cells, so the estimate aims at 1.6%. A first run with a
43 um pitch read 1.94%, so the pitch became 43 x (1.6 / 1.94)^0.5 = 39 um,
taken down to 38 um.

Sign-off gives each partition the power of its own run (58 mW, of which 54 mW
in its SRAMs) and feeds the grid only at the M9 points under the bumps. On the
38 um pitch it read 3.75%, with the worst points over the partitions at both
ends of the die, and the pitch alone (28 um) took that only to 3.08%. The
current of a partition therefore meets its resistance in the straps above it
rather than between the bumps, so the M7 straps went from 10.8 to 5.4 um and
the M8 and M9 straps from 1.6 to 2.0 um, the layers' widest. Section 10 gives
the drop of the final grid.

The bumps form a checkerboard spread evenly over the die, with as many columns
and rows as the pitch of 28 um fits into its width and height (35 by 9 on the
die of section 2). VDD stands where column plus row is even, and VSS where it
is odd, so VDD has 158 bumps and VSS 157. The positions are those of the following
table. Each bump is 16 um wide and feeds the M9 straps of its supply under it.

====== ============================================================ ===============
Axis   Positions                                                    Step
====== ============================================================ ===============
x      14.035 + 28.071 i, i = 0 to 34 (14.035 to 968.441)           28.071
y      13.650 + 27.300 j, j = 0 to 8 (13.650 to 232.050)            27.300
====== ============================================================ ===============

The sign-off configuration takes these bumps as its power sources, three
points along each M9 strap under a bump's pad.
``make classifier_power_sources`` writes them from the final DEF and the bump
files of the IR estimate.

5.3 Static drop estimate
------------------------

``make classifier_ir`` runs ``flow/classifier/ir_estimate.tcl`` on the placed
design. Each SRAM and partition draws the power of section 5.2 as a current
source (``set_pdnsim_inst_power``), the standard cells draw the timer's power,
M8 and M9 take the extraction rules' 8.4 and 8.9 ohm/um at minimum width, and
each supply is fed only at its bumps at 0.70 V. The results of the last
estimate are in the following table. It ran on an earlier placement of the
same floorplan and was not repeated in runs R14 to R16. The figures are estimates,
because the SRAM powers are stated rather than measured, the partition logic
power is assumed, and the placement has no clock tree yet.

====== ===== ======== ========== ====== =================================
Supply Bumps Power    Worst drop Share  Worst point
====== ===== ======== ========== ====== =================================
VDD    158   542 mW   7.07 mV    1.01%  cells beside the hit store
VSS    157   542 mW   8.32 mV    1.19%  cells beside the hit store
====== ===== ======== ========== ====== =================================

The runs that set the grid are compared in the following table. The first
three are this estimate on the 680 um die of the first placement; the others
are sign-off on the final die, with the partitions at their own power.

====================================== =========== ===========
Grid and bumps                         VDD drop    VSS drop
====================================== =========== ===========
estimate, 43 um pitch, 16 by 5         1.94%       1.77%
estimate, 38 um pitch, 18 by 6         1.53%       1.46%
estimate, 38 um, M7 straps at 5.4 um   1.24%       1.28%
sign-off, 38 um pitch, 26 by 6         3.18%       3.75%
sign-off, 28 um pitch, 35 by 9         2.80%       3.08%
sign-off, 28 um, denser M7 to M9       2.00%       2.02%
====================================== =========== ===========

The estimate reads well under sign-off, also when it is given sign-off's feed
points, resistances and partition power, and the cause was not found. It
serves only to compare grids on one die.

6 Routing layers
================

Signals route on M2 to M7 and clocks on M4 to M7. M8 and M9 carry only
supplies, and the partitions route on M1 to M5, so the top crosses them on M6
and M7.

7 Flow
======

The stages of the following table each read the previous checkpoint and write
their own ``.odb`` and ``.def`` under ``build/classifier/``. A stage reruns
when the contents of its inputs change. Scripts marked (c) lie in
``flow/common/`` and are shared with the partition, whose differences stand
in each level's ``settings.tcl``, and the others lie in ``flow/classifier/``.
``make classifier_routed`` runs them all. The times are the sums of the wall
times that the router logs for its own commands in each stage of run R16
(commit ``28fb04b``), on six threads, 336 s in all. Reading, writing and
reporting are not included, and a dash marks a stage that logs no such
time.

===================== ========================= ====================================================== ======
Stage                 Script                    Work                                                   Time
===================== ========================= ====================================================== ======
views                 ``flow/views/*.tcl``      partition abstract LEF, and Liberty at SS, TT and FF,  \-
                                                each corner in a session of its own
synthesis             ``tools/``                top with the partition as a macro by its views         \-
``2_floorplan``       ``floorplan.tcl``         outline, macros, keep-outs, pins                       1.7 s
``3_power_grid``      ``power_grid.tcl``        taps, rails, straps, mesh, macro joins                 1.0 s
``4_scan_swap``       ``scan_swap.tcl``         scan flops in place of plain flops                     0.3 s
``5_global_place``    ``global_place.tcl``      spine regions, partition reset net, global placement   22.2 s
``6_scan_stitch``     ``scan_stitch.tcl``       chains 4 to 8 by location and clock domain             0.4 s
``7_placed``          ``detail_place.tcl`` (c)  port buffers, repair, legal placement                  17.0 s
``8_clock_tree``      ``clock_tree.tcl``        clock trees, SRAM clock buffers, early reset flop,     6.8 s
                                                chains by leaf
``9_tree_repair``     ``tree_repair.tcl`` (c)   setup at SS, hold at FF in both modes                  156.4 s
``10_global_route``   ``global_route.tcl`` (c)  global route, repair on its wires, route again         41.0 s
``11_detail_route``   ``detail_route.tcl`` (c)  detailed route, stops on any violation left            31.9 s
``12_fill``           ``fill.tcl`` (c)          fillers and decap cells, extraction                    4.9 s
``13_eco``            ``eco.tcl`` (c)           repair on the extracted wires, routed again, fillers   26.0 s
``14_budget``         ``budget_eco.tcl``        port budgets measured flat on the flow's extraction,   23.3 s
                                                delay cells at the pins under 13 ps of early margin,
                                                routed again, fillers
final                 ``final.tcl`` (c)         ``final.odb``, ``.def`` and ``.v`` before extraction,  3.5 s
                                                extracted timing at both corners
GDS and picture       ``flow/common/``,         final DEF with the cells' and the partition's          \-
                      ``picture.tcl``           layouts, ``routed.png``
IR estimate           ``ir_estimate.tcl``       section 5.3                                            \-
floorplan check       ``scripts/``              outline, macros, regions, keep-outs, pins, layers,     \-
                                                chains
===================== ========================= ====================================================== ======

The budget ECO exists because the top's repair times the partitions through
their timing views, which carry each input pin's real hold need and not the
partition's early budget of 47.05 ps. Before it, 256 of the 13,056 budget
bounds were missed at FF by up to 14.6 ps while flat timing passed. The
stage measures the ECO stage's layout flat with the port budget check's own
script and the flow's extraction (four sessions on three threads, outside
the time given), and puts the smallest HB delay cell that covers each pin's
need in front of inputs and of outputs' loads. The 13 ps target holds 8 ps
for the difference between the flow's extraction and sign-off's (run R15).

The flow stops on an SDC line that warns (a name that matches nothing or an
empty exception), on an unconstrained endpoint, on a macro that is not fixed,
off grid, outside the die or overlapping, on a supply pin that is not
connected or a grid that is not whole, on overflow left by the global route
and on any violation left by the detailed route. The views come from the
partition's final database once it exists, with its clock tree's latency and
its extracted wires, and from an SDC without ``set_driving_cell``. The top
reads copies of them and the partition's GDS, and never builds the partition.

8 Placement, clocks and resets
==============================

8.1 Spine regions
-----------------

Cells are constrained by the regions of the following table, set just before
global placement on the scan-swapped netlist. Each ``bank_link`` stands in a
strip along the edge of the spine band under its partition's pins, so that the
middle of the band stays free for the request buses' repeaters, scan and the
clock trunk. The placer keeps every other cell out of a region, so the regions
hold registers only. Repair puts each new buffer into the region of its
driver, and the legalizer then pulled such buffers into the region from up to
400 um away, so every member other than a register leaves its group before
each legalization.

============ ================================ ================================== ===========
Region       Members                          Box                                Registers
============ ================================ ================================== ===========
apb_port     ``u_apb.*``, ``u_apb_reset.*``   band, x = 0 to 24                  92
u_link0..3   ``u_link<N>.*`` (north banks)    band's top 5.4 um, over column     199 each
u_link4..7   ``u_link<N>.*`` (south banks)    band's bottom 5.4 um, over column  199 each
control      ``u_control.*``                  20 by 20 um north of the band,     288
                                              at the middle of the die
============ ================================ ================================== ===========

Without the control region the control engine settled 200 um west of the
middle, drawn by the APB port, and the returns of ``ctl_rdata`` from the
eastern links missed by 1.6 ns. The floorplan check holds every ``bank_link``
and APB register to its region on the placed DEF.

8.2 Clock tree
--------------

The tree builder's top levels form the trunk, as the following table lists
from the final database of run R16. The root buffer stands under ``clk`` at
the middle of the north edge, the second level at the middle of the spine
band, and the branches run east and west along the band (y = 123 um), the
only rows over the bank columns. Branches that leave the band for the logic
column are not listed. At every level the east branch stands closer to the
middle than the west one, so the levels are not mirror images.

===== ================================================ ===============================
Level West                                             East
===== ================================================ ===============================
1     root at x = 491, y = 245                         \-
2     spine middle at x = 486, y = 123                 \-
3     x = 340                                          x = 560
4     x = 247                                          x = 652
5     x = 152                                          x = 734
6     x = 48 and 139                                   x = 816
7     leaves at x = 40 and 145                         leaves at x = 778, 823 and 893
===== ================================================ ===============================

The partitions' pins are sinks of the tree, and the builder takes their
latency from the clock tree paths of their views, so they are clocked that
much before the top's registers. The builder would put the SRAMs on a tree of
their own with the partitions, so their clock pins leave the net while the
tree is built. Each SRAM then gets a BUFx4 beside its pins, fed from the net
that feeds the nearest leaf buffer. Hung on a leaf directly, up to 115 um
from its buffer, they were clocked 50 to 175 ps after the registers. The last
flop of the core reset synchronizer is clocked three levels up the tree,
about 100 ps early, because its output reaches every register and partition.
The register arrivals that sign-off's timing gives at SS are listed in the
following table. Sign-off lists no arrival for the partition and SRAM clock
pins or the clock gates, and these were not read in run R16.

================================== ===================
Sinks                              Arrival at SS
================================== ===================
``clk`` registers, middle 90%      505 to 534 ps
``clk`` registers, all but one     498 to 541 ps
core reset synchronizer, last flop 422 ps
``pclk`` registers                 68 to 70 ps
================================== ===================

Sign-off gives the tree of ``clk`` a mean latency of 521 ps at SS, a skew of
119 ps (section 9.1), a port skew of 23.0 ps against the budget of 47.05 ps,
and a slew of 37.8 ps at TT. The tree is built with LVT buffers and
estimated on M6, with a skew bound of 30 ps and a slew aim of 60 ps.

8.3 Resets and the APB crossing
-------------------------------

The eight partitions' ``rst_n`` pins have a net of their own behind a kept
BUFx12f at the middle of the spine, which repair buffers along the band apart
from the 9,000 register loads of the core reset. On the shared net the reset
missed the farthest partitions by 160 ps.

Synthesis merged the core reset synchronizer's scan bypass, written as
``rst_out_n = scan_mode ? rst_in_n : last_n``, into an AO222 with the
consensus term ``rst_in_n & last_n``, which case analysis can't cut. The timer
therefore saw paths from ``rst_n`` to every register in the functional mode,
and the constraints bounded the raw resets to two core periods. Keeping the
hierarchy of ``reset_sync``, a don't-touch on its instances, on its output net
or on ``last_n``, both settings of the rule on unknown values and an AND-OR
form of the bypass all gave the same cell. The ``reset_sync`` wrapper
therefore instantiates the bypass as kit cells (an ``AO22x2`` with an
``INVx1`` on ``scan_mode``), as the clock gate wrapper does. With
``scan_mode`` at 0 the timer disables the arc from ``rst_in_n``, and ``rst_n``
reaches only the clear pins of the first flops of the core reset synchronizer
and of the core reset catcher in the APB port. The two-period bound stays on
those clear pins alone, because the catcher is clocked by ``pclk`` and its
recovery check is otherwise timed within one core period.

The scan controls are held by case analysis, under which the timer checks no
slew on their nets, and a partition's ``scan_en`` pin was left at 312 ps
against the 221 ps of its view. Tree repair and the ECO therefore repair the
controls' nets once more with the case analysis lifted.

In shift mode ``rst_n`` and ``presetn`` are ordinary inputs, and the removal
checks at the first flops of the core and APB reset synchronizers missed by up
to 21 ps at FF. The functional constraints hide these checks behind the
asynchronous resets' false path, so the flow's shift-mode hold repair can't
see them, and each clear pin gets two kept HB3xp67 cells in series by name
(about 43 ps each at FF). One cell left the core's first flop 20.6 ps short
at FF once its leaf clock came 48 ps after the port budget's reference. With
two, sign-off read a removal slack of +8.8 ps at FF and +66.1 ps at SS in
run R16.

The control engine reads the APB request's address and data only in the cycle
after its synchronizer passes the request, two core edges after it arrives.
That direction is therefore bounded to two core periods, and the APB port can
stand at the west end of the spine, 480 um from the control engine.

8.4 Scan
--------

The three first flops of the reset synchronizers (``u_core_reset``,
``u_apb_reset`` and ``u_apb.u_core_reset_catch``) have an asynchronous clear
and no scan twin, and stay out of the chains. The top's own chains are cut by
clock domain: chains 4 to 7 share the ``clk`` flops in four bands by height,
and chain 8 takes the ``pclk`` flops. In the functional mode the paths from
``scan_in`` and to ``scan_out`` keep the port budgets, so every chain starts
and ends on the west-most flops of its domain that belong to no synchronizer,
runs east through the upper half of its band and back west through the lower
half. The shift mode differs from the functional one for hold only in its case
analysis, so every hold repair runs a second time with ``scan_en`` and
``scan_mode`` at 1. Once the tree is built, each chain keeps its flops and its
ends and visits the others leaf by leaf. That took the shift-mode hold buffers
from 9,700 to 3,200 on one layout. In run R16 the repairs in shift mode
add 370 of the 5,746 hold buffers, because the functional ones before them
pad the scan paths too (section 9.1).

9 Results
=========

The figures of the following table come from ``make classifier_routed`` in
run R16 (commit ``28fb04b``), on the views of the partition's final database
of the same run, 93.852 by 110.430 um. Timing is that of the final stage, on
wires extracted by the flow, at SS with setup and hold and at FF with setup
and hold, in the functional mode. Section 10 gives what sign-off found on the
same layout.

============================================ ==============================
Figure                                       Value
============================================ ==============================
die                                          982.476 by 245.700 um, 4.00:1
synthesis                                    25,949 cells, 9,249 registers
standard cells, final                        44,679 and 15,735 taps
flops, clock gates                           9,249, 131
buffers and inverters                        12,450 (760 delay cells) and 9,964
hold buffers                                 5,746
threshold mix                                67% RVT, 33% LVT, no SLVT
utilization, core less macros                5.7%
fill and decap cells                         387,460
setup WNS and TNS at SS                      +41.1 ps, 0 ps
hold WNS at SS and at FF                     +42.5 ps, +13.9 ps
setup WNS at FF                              +241.0 ps
global route overflow                        0
detailed route violations                    0
============================================ ==============================

The following table follows the worst setup slack at SS through the stages.
The first three come from placement estimates, the global route from its own
wires, and the last two from extraction.

======================== ============ ===========
Stage                    WNS at SS    TNS at SS
======================== ============ ===========
legal placement          -48.6 ps     -335 ps
clock tree, unrepaired   -650.4 ps    -42,979 ps
tree repair              -5.5 ps      -14 ps
global route, repaired   +7.3 ps      0 ps
fill, extracted          +13.8 ps     not reported
ECO                      +42.0 ps     0 ps
budget ECO and final     +41.1 ps     0 ps
======================== ============ ===========

Tree repair leaves 76 endpoints short at SS, the worst by 5.7 ps in the
control engine, and the repair on the global routes closes them. The routed top is shown below at one
pixel a micron, north up. The trie SRAMs and the hit store have no layout in
the kit and stay empty cells in ``build/classifier/final.gds``, which takes
the partitions from ``build/bloom_bank/final.gds``. The kit's cells are read
from the kit's GDS once, and the partition's GDS joins without its own copies
of them (``flow/classifier/bare_gds.py``), since cells of one name add up
when two files are read into one layout and every shape was drawn twice.

.. image:: classifier_routed_r16.png
   :alt: routed top of run R16, with the eight partitions at the ends

9.1 Placed cells beyond synthesis
---------------------------------

Synthesis gives the top 25,949 standard cells, and the final layout of run
R16 holds 44,679. ``make classifier_cell_breakdown`` runs
``scripts/cell_breakdown.py`` on the layout in the build folder, matches the
placed cells to ``synth.v`` by instance name and sorts the rest by the name
that the flow or its repair gave them. Its result on a copy of the layout of
run R16 is given in the following table. The spine band is y = 110.430 to
135.270 um, and the logic column x = 362.906 to 619.488 um.

====================================== ========= ===============================================
Cells                                  Count     Note
====================================== ========= ===============================================
synthesized, kept                      21,848    13,819 of them resized, scan-swapped or of
                                                 another threshold
synthesized, removed by repair         4,101     not placed
setup repair buffers                   8,380     4,254 in the logic column, 3,177 in the spine
                                                 band, 949 elsewhere
hold buffers                           5,746     by stage and end in the next table
rebuilt logic                          4,639     cells of cones that setup repair rebuilt
slew and wire repair buffers           2,147     1,051 in the spine band, 811 in the logic
                                                 column, 285 elsewhere
clock tree buffers                     801
budget delay cells                     756       ``HB`` cells of the budget ECO (section 7)
port buffers                           288
tie cells                              60        placed beside the pins they tie
SRAM clock buffers                     9         section 8.2
delay and reset cells kept by name     5         four removal delays, the partition reset
placed standard cells                  44,679    as sign-off counts them
taps and end caps                      15,735    not counted above
decap and fill cells                   387,460   362,489 decap, 24,971 fill
====================================== ========= ===============================================

Every hold buffer is named ``hold`` and a number, whichever stage or mode
added it, so the script dates a hold buffer by the first stage checkpoint
that holds it and sorts it by the pins that its chain ends on, up to four
gates past it. The following table gives the counts.

====================== ============ ============ ======= =======
Chain ends on          Tree repair  Global route ECO     Total
====================== ============ ============ ======= =======
register data pins     930          3,302        212     4,444
scan inputs            375          294          174     843
SRAM pins              247          130          26      403
several kinds          14           23           4       41
partition pins         0            0            15      15
total                  1,566        3,749        431     5,746
====================== ============ ============ ======= =======

By the stage logs the repairs in shift mode added no hold buffer in tree
repair, 323 after global route and 47 in the ECO, each on an endpoint that
already met hold and was padded further. The functional repairs before them
also time hold at the scan inputs and pad the scan paths, so at most 370 of
the 5,746 come from shift mode.

The clock skew of 119.1 ps that sign-off reports lies between the last flop
of the core reset synchronizer, clocked three levels up the tree on purpose
(422.2 ps at SS), and the latest register (541.3 ps). The other 9,156
registers of ``clk`` lie within 43.1 ps of each other at SS and 32.9 ps at
FF.

The causes of the hold buffers below were traced on the earlier layout of
commit ``04e44e9``, which held 4,081 of them, and the trace was not repeated
on runs R14 to R16. On that layout one of the 1,059 endpoints whose worst hold path
at FF started at the early flop was padded, so its skew cost almost no hold
buffers. The buffers followed from three smaller causes, all at FF, and none
of the remedies below has been tried.

- At the 761 padded register-to-register endpoints the capture clock arrived
  8.2 ps after the launch clock at the median and 12.4 ps at the 95th
  percentile, against -0.6 ps at the median for endpoints without padding.
  The skew between neighbouring leaves, with the 10 ps of hold uncertainty
  and the repair's margin of 15 ps (10 ps in the ECO), set their count. A
  skew bound under the tree's 30 ps, or a smaller margin, would reduce them.
- On the 484 padded scan hops with a flop at each end the capture clock
  arrived between 11.2 ps before and 14.3 ps after the launch clock (0.8 ps
  after at the median). These pad a direct output-to-scan-input connection
  against the hold time, uncertainty and margin, and not skew. Reordering
  the chains could remove at most the skew of each hop, so only a smaller
  margin on the scan hops would reduce them much.
- The SRAMs were clocked 583 to 618 ps after the root at SS, against 550 to
  573 ps for the middle 90% of the registers, because their buffers are
  added after the tree is built and were fed from nets up to 110.5 um away.
  The paths into the SRAMs need delay to cover that difference. Balancing
  the SRAM clock pins with the registers in the tree builder, in place of the
  buffers added after it, would remove most of that delay, at a cost to the
  setup of the paths into the SRAMs that has not been measured.

10 Sign-off
===========

The sign-off command judged the final layout of section 9 in the release
run R16, under the release bars, with the partition's views and GDS of its
own signed-off run of R16. The verdict was SIGNOFF PASS. Of its 34 checks,
30 passed, and ``frozen``, ``antenna``, ``rebuilt`` and ``faults`` do not
apply. ``record`` found the figures within 2% of those recorded in run R15. The ``levels``
check passed on the partition's own PASS. The main figures are listed in the
following table. Timing is on sign-off's own extraction, in both modes, at
SS, TT and FF.

============================================ ==============================================
Figure                                       Value
============================================ ==============================================
setup slack, functional, SS, TT, FF          +40.1, +173.7, +241.1 ps
hold slack, functional, SS, TT, FF           +41.6, +21.8, +13.1 ps
setup slack, shift, SS, TT, FF               +5,413, +5,892, +6,157 ps
hold and removal slack, shift, FF            +13.1 ps, +8.8 ps
clock latency, skew, port skew at SS         521 ps, 119.1 ps, 23.0 ps
clock slew at registers, TT                  37.8 ps
power, workload at TT                        592.8 mW, 579.4 mW of it in macros
static drop, VDD and VSS                     2.00% and 2.02% (14.1 mV), limit 2.4%
DRC markers beyond stock rules               0 (748,737 in rules that stock blocks break)
router violations                            0
signal wire length, vias                     1,018,157 um, 486,615
placed standard cells                        44,679
utilization, macros included                 48.8%
cells of both levels                         93,502
bench, workload and peak                     3.524 and 2.000 cycles a packet
mutants caught, all and control              27 of 30 (90%), 19 of 20 (95%)
============================================ ==============================================

Each partition counts with the 57.96 mW of its own run. The sign-off command
counts macro area in its utilization, so its 48.8% is not the 5.7% of the
flow, which leaves the macros out of the core. The worst supply point of the
VSS drop lies in ``u_bank7`` and that of VDD in ``u_bank4``, the two ends of
the die.

The runs before the final one failed on the items of the following
table. Each was mended in the layout, the constraints or the configuration,
and passed in runs R14 to R16.

=========================== ================== =========================================
Item                        First reading      Cause and fix
=========================== ================== =========================================
``lvs`` gds/cells           partition unlike   the partition's kit cells drawn twice, and
                            its library        its vias merged with the top's of the same
                                               names: ``bare_gds.py``
``electrical`` ports        3 APB inputs       repair took port buffers out: kept
``electrical`` slew         ``scan_en`` 312 ps case analysis hid the scan controls' slew:
                            against 221 ps     repaired with it lifted
``electrical`` slew         one net 2% over    ECO slew margin of 25%
``slack`` min period        -50.7 ps at the    views of an older partition: views from
                            partitions         its final database
``slack`` removal, shift    -16 ps and -3.5 ps false path hid the raw resets' removal:
                                               two delay cells on each clear
``slack`` setup, SS         -11.8 ps           ECO stopped at its area price: 20% of area
                                               per 1% of period, high effort
``crossings``               13,324 unlisted    entries for the synchronizers, the held
                                               words and the bypass's consensus term
``equiv``, ``rtl`` macros   hit store clocks   SRAM clock buffer fed from a gated leaf:
                                               free-running tree only
``ir``                      3.18% and 3.75%    partitions at their own 58 mW: denser M7,
                                               wider M8 and M9, 28 um bumps
``mutants``                 25 of 30 caught    new bench checks (run R12), RTL unchanged
=========================== ================== =========================================

11 Open items
=============

Nothing stays on ``signoff/pending``. The flat check of the port budgets on
the layouts of run R16 meets all 13,056 bounds, the worst by 6.4 ps at
``u_bank3/probe_data[35]`` (early, FF), after the budget ECO of section 7
delayed 756 pins. Flat timing of both levels together passes (setup
+46.5 ps at SS, hold +13.0 ps in ``func`` and +1.4 ps in shift mode at FF).
The budget ECO reads the flow's extraction, which read the pins' early
margins up to 7.1 ps above sign-off's, and its 13 ps target allows for that.
The IR estimate of section 5.3 reads well under sign-off for a cause not
found.
