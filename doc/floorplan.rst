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
master. All lengths below are in um and were read off the run of section 8.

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
centre block, as the following table derives for the partition of that run.
Wider pin channels give the level logic and the repeaters of the request buses
rows where the buses cross a trie strip, the keep-outs beside columns 1 and 2
leave a routing channel where the buses turn into the spine band, and the
logic column spreads the header bus and the crossbar's request and result
buses over a wider front.

=============================== ============ ==========================================
Item                            Width (um)   Content
=============================== ============ ==========================================
bank column 0                   90.072       ``u_bank0`` north, ``u_bank7`` south
plain channel :math:`c`         11.880       routing only
bank column 1                   90.072       ``u_bank1`` north, ``u_bank6`` south
keep-out :math:`k`              12.000       routing only
source trie strip               151.320      two SRAM pairs, pin channels :math:`p` of 30 um, gap :math:`g` of 10 um
logic column :math:`w_l`        191.782      top logic, hit store
destination trie strip          151.320      mirror of the source strip
keep-out :math:`k`              12.000       routing only
bank column 2                   90.072       ``u_bank2`` north, ``u_bank5`` south
plain channel :math:`c`         11.880       routing only
bank column 3                   90.072       ``u_bank3`` north, ``u_bank4`` south
die                             902.232      by 225.720 um, 4.00:1
=============================== ============ ==========================================

``flow/classifier/floorplan.tcl`` computes the logic column from the
partition's LEF, so a resized partition moves the columns and keeps the ratio.
The spine band runs between the partitions' rows over the whole length, and
the core is the die. Macro origins are snapped down to a step of 0.432 um in x
(sites and M5 tracks) and 2.160 um in y (rows and M4 tracks), which keeps
mirrored copies on track and each plain channel at most 12 um. Snapping takes
0.648 um off the width of the formula.

3 Macros
========

3.1 Partitions
--------------

Each column holds a mirrored pair, as listed in the following table. The
north partition is R0 with its pins on its south edge, and the south partition
is MX so that its pins face north. The partition LEF has every signal pin on
its south edge, so all of them face the spine band.

=========== ====== ===== ================ ===========
Instance    Column Row   Lower left       Orientation
=========== ====== ===== ================ ===========
``u_bank0`` 0      north 0.000, 125.280   R0
``u_bank1`` 1      north 101.952, 125.280 R0
``u_bank2`` 2      north 488.592, 125.280 R0
``u_bank3`` 3      north 590.544, 125.280 R0
``u_bank4`` 3      south 590.544, 0.000   MX
``u_bank5`` 2      south 488.592, 0.000   MX
``u_bank6`` 1      south 101.952, 0.000   MX
``u_bank7`` 0      south 0.000, 0.000     MX
=========== ====== ===== ================ ===========

The RTL threads bank scan chains 0 to 3 from ``u_bank0`` to ``u_bank7``. The
banks run east along the north row and back west along the south row, so that
the chains start and end in column 0, beside the scan pins.

3.2 Trie strips and hit store
-----------------------------

The 2048x39 SRAMs are 20.33 by 166.6 um with all pins on their west edge and
cannot be turned. They stand in pairs that face a shared pin channel of 18 um,
the west SRAM MY and the east one R0, with 2 um between the pairs. The pin
channel holds the level's logic, and 18 um leaves rows of 16 um inside the
1 um keep-outs, enough for taps. Levels 0 and 1 stand next to the logic
column, and the destination strip mirrors the source strip. The SRAMs are
centred on the die's height at y = 28.080 um, as the following table gives.

================================== ========== ===========
Instance                           Lower left Orientation
================================== ========== ===========
``u_trie_src.g_level[2]`` SRAM     195.696    MY
``u_trie_src.g_level[3]`` SRAM     234.144    R0
``u_trie_src.g_level[0]`` SRAM     256.608    MY
``u_trie_src.g_level[1]`` SRAM     294.624    R0
``u_trie_dst.g_level[1]`` SRAM     365.040    MY
``u_trie_dst.g_level[0]`` SRAM     403.488    R0
``u_trie_dst.g_level[3]`` SRAM     425.952    MY
``u_trie_dst.g_level[2]`` SRAM     463.968    R0
``u_collector.u_store`` hit store  335.664    R0
================================== ========== ===========

The hit store (8.36 by 28 um) stands at the south end of the logic column,
8.64 um above the south edge and under the result pins, with its pins facing
west into the column.

3.3 Keep-outs
-------------

Rows stop 1 um short of every macro, and row pieces under 14 um are removed,
because taps can't serve them. This empties the plain channels, the keep-outs
beside the trie strips and the gaps between trie pairs, except where they
cross the spine band. Taps stand every 25 um of row.

4 Pins
======

The pins are placed in the groups of the following table. Inside a group the
pin placer orders them for wire length.

========= ===== ============ ===== ======================== =========================================
Group     Pins  Edge         Layer Range                    Ports
========= ===== ============ ===== ======================== =========================================
clock     1     north        M5    x = 340.0                ``clk``
header    123   north        M5    x = 316.95 to 363.04     ``hdr_*``, ``rst_n``
result    67    south        M5    x = 316.95 to 363.04     ``res_*``
west      107   west         M4    y = 102.44 to 123.28     ``apb_*``, ``pclk``, ``presetn``, ``scan_*``
========= ===== ============ ===== ======================== =========================================

``clk`` enters at the middle of the logic column, so the tree is even east and
west. The header and result ranges are the logic column less 2 um at each
side, and the west range is the spine band less 2 um.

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
M7     straps over the die          0.544  0.096   10.800 3.000
M7     straps over the hit store    0.544  0.096   2.160  0.500
M8     mesh                         1.600  1.640   6.480  1.000
M9     mesh, the top's supply pins  1.600  1.640   6.480  1.000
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
total                                  536 mW   3.49 W/mm2, 766 mA at 0.70 V
====================================== ======== =================

The drop of a strap mesh fed at an array of bumps grows with the current of
each bump times the mesh's resistance, which goes about as the power density
times the square of the pitch. The top's share of the static drop is 2.4%, of
which a third is held back for the assumed partition logic and the real
activity of the top's cells, so the estimate aims at 1.6%. A first run with a
43 um pitch read 1.94%, so the pitch is 43 x (1.6 / 1.94)^0.5 = 39 um, taken
down to 38 um so that six rows fit the die's height evenly.

The bumps form a checkerboard of 18 columns by 6 rows, spread evenly over the
die, with the positions of the following table. VDD stands where column plus
row is even, and VSS where it is odd, so each supply has 54 bumps and the
nearest bumps of one supply are 53 um apart on the diagonal. Each bump is
16 um wide and feeds the M9 straps under it.

====== ========================================================== ===============
Axis   Positions                                                  Step
====== ========================================================== ===============
x      18.906 + 37.812 i, i = 0 to 17 (18.906 to 661.710)         37.812
y      18.810 + 37.620 j, j = 0 to 5 (18.810 to 206.910)          37.620
====== ========================================================== ===============

5.3 Static drop estimate
------------------------

``make classifier_ir`` runs ``flow/classifier/ir_estimate.tcl`` on the placed
design. Each SRAM and partition draws the power of section 5.2 as a current
source (``set_pdnsim_inst_power``), the standard cells draw the timer's power,
M8 and M9 take the extraction rules' 8.4 and 8.9 ohm/um at minimum width, and
each supply is fed only at its bumps at 0.70 V. The results of the run of
section 8 are in the following table. They are estimates: the SRAM powers are
assumptions, the partition logic power is assumed, and the placement has no
clock tree yet.

====== ===== ======== ========== ====== =================================
Supply Bumps Power    Worst drop Share  Worst point
====== ===== ======== ========== ====== =================================
VDD    54    536 mW   9.68 mV    1.38%  partition ``u_bank4``
VSS    54    536 mW   11.00 mV   1.57%  cells beside the hit store
====== ===== ======== ========== ====== =================================

The runs that set the pitch, on the design of that time, are compared in the
following table. M7 straps at 5.4 um in place of 10.8 um take a further 0.3%
off, at the cost of a fifth of the M7 tracks, and are held in reserve.

====================================== =========== ===========
Grid and bumps                         VDD drop    VSS drop
====================================== =========== ===========
43 um pitch, 16 by 5                   1.94%       1.77%
38 um pitch, 18 by 6                   1.53%       1.46%
38 um pitch, M7 straps at 5.4 um       1.24%       1.28%
====================================== =========== ===========

6 Routing layers
================

Signals route on M2 to M7 and clocks on M4 to M7. M8 and M9 carry only
supplies, and the partitions route on M1 to M5, so the top crosses them on M6
and M7.

7 Flow
======

The stages of the following table each read the previous checkpoint and write
their own ``.odb`` and ``.def`` under ``build/classifier/``. A stage reruns
when the contents of its inputs change.

===================== ===================== ====================================================
Stage                 Script                Work
===================== ===================== ====================================================
views                 ``flow/views/*.tcl``  partition abstract LEF, and Liberty at SS, TT and FF,
                                            each corner in a session of its own, from the
                                            partition SDC without ``set_driving_cell``
synthesis             ``tools/``            top with the partition as a macro by its views
``2_floorplan``       ``floorplan.tcl``     outline, macros, keep-outs, pins
``3_power_grid``      ``power_grid.tcl``    taps, rails, straps, mesh, macro joins
``4_scan_swap``       ``scan_swap.tcl``     scan flops in place of plain flops
``5_global_place``    ``global_place.tcl``  timing-driven global placement
``6_scan_stitch``     ``scan_stitch.tcl``   chains 4 to 8 by location and clock domain
``7_placed``          ``detail_place.tcl``  port buffers, repair, legal placement
picture               ``picture.tcl``       ``build/classifier/placed.png``
IR estimate           ``ir_estimate.tcl``   section 5.3
floorplan check       ``scripts/``          outline, macros, keep-outs, pins, layers, chains
===================== ===================== ====================================================

The flow stops on an SDC line that warns (a name that matches nothing or an
empty exception), on an unconstrained endpoint, on a macro that is not fixed,
off grid, outside the die or overlapping, and on a supply pin that is not
connected or a grid that is not whole.

The placer puts a third of the ``bank_link`` registers in the spine band and
the rest in the trie channels next to it. The registers of the far columns
stand about halfway between the crossbar and their partition, which balances
cycles 2 and 3 of the probe pipeline. ``apb_port`` is drawn from the west
pins toward the control engine by the bound on the handshake, since the APB
ports themselves have 5 ns.

The three first flops of the reset synchronizers (``u_core_reset``,
``u_apb_reset`` and ``u_apb.u_core_reset_catch``) have an asynchronous clear
and no scan twin, and stay out of the chains. The top's own chains are cut by
clock domain: chains 4 to 7 share the ``clk`` flops in four bands by height,
and chain 8 takes the ``pclk`` flops. In the functional mode the paths from
``scan_in`` and to ``scan_out`` keep the port budgets, so every chain starts
and ends on the west-most flops of its domain that belong to no synchronizer,
runs east through the upper half of its band and back west through the lower
half.

8 Results
=========

The figures of the following table are those of a run of the flow of commit
``b9ab6f3``, on the RTL and the partition of that moment. Timing is at SS
with ideal clocks and placement parasitics in the functional mode.

============================================ ==============================
Figure                                       Value
============================================ ==============================
synthesis                                    26,317 cells, 9,249 registers
placed cells                                 47,329 (9,280 taps)
scan flops, clock gates                      9,246, 131
buffers and inverters                        11,677 and 4,202
threshold mix                                90% RVT, 10% LVT, no SLVT
utilization, core less macros                12.2%
utilization, logic column                    38%
WNS and TNS after global placement           -291 ps, -2,135 ps
WNS and TNS placed                           +34 ps, 0 ps
hold WNS placed, ideal clocks                +42 ps
scan chains 4 to 7, chain 8                  2,287 flops each, 90 flops
early sign-off on the placed DEF             PARTIAL, all judged checks pass
============================================ ==============================

The run times on four threads are listed in the following table.

=================== ========
Stage               Time
=================== ========
synthesis           6 s
floorplan           2 s
power grid          2 s
scan swap           1 s
global placement    11 s
scan stitch         2 s
detailed placement  9 s
picture             2 s
IR estimate         4 s
=================== ========

The first placements of the real RTL had a WNS of -392 ps, all of it on paths
from ``rst_n`` to the partitions' ``rst_n`` pins and to every register. In the
functional mode these paths run through the reset synchronizers' scan bypass,
which ``scan_mode`` holds off. Synthesis maps each bypass into an OA222 with a
consensus term ``rst_n | last_n``, which case analysis can't cut, so the
timer still sees them. The constraints therefore bound ``rst_n`` and
``presetn`` to two core periods in the functional mode, which meets with over
1 ns to spare and leaves every other path timed as before. The table below
shows the effect.

================================== ============ ===========
Run                                WNS placed   TNS placed
================================== ============ ===========
bound of one core period           -392 ps      -139,845 ps
bound of two core periods          +5 ps        0 ps
================================== ============ ===========

9 Open items
============

Clock tree, hold repair, routing and extraction are not run, so the timing
above is an estimate with ideal clocks. The partition views come from the
partition's placed checkpoint without a clock tree, and its outline may still
change. The IR estimate rests on assumed powers and on the platform's
resistances, not on sign-off's. The reset bypass that synthesis merges is
covered by the wider bound on the raw resets; a bypass kept as its own cell
would let case analysis cut those paths instead.
