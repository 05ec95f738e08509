==================================
Header-rule stage: integration
==================================

1 Design
========

The header-rule stage is delivered to the chip as one hard block, the top
level ``classifier``. Its eight ``bloom_bank`` partitions, its nine SRAMs
and its standard cells are placed and routed inside it, and the chip places
and connects the top only. Headers enter on the north edge, results leave on
the south edge, and the APB port and scan are on the west edge. The block
needs two clocks, two resets and one supply pair, and it is fed through
bumps over its area.

Figures are those of the release run R16 (commit ``28fb04b``), which built
the partition and then the top on the partition's views and GDS of the same
run from a fresh clone, and signed off both under the release bars (section
11).

2 Outline and neighbours
========================

2.1 Outline
-----------

The outline is an east-west strip of 4:1, as given in the following table.
Its derivation is in Header-rule stage: top floorplan and flow, section 2.

==================== ================================================================
Item                 Value
==================== ================================================================
die                  982.476 by 245.700 um (241,394 um2)
origin               lower-left corner of the die at (0, 0), the core equal to the die
orientation          R0 as delivered, pins as in section 3
layers used          M1 to M9 over the whole die (section 7)
placement step       0.432 um in x and 2.160 um in y
==================== ================================================================

The step in x is common to the sites and the M5 tracks, and the step in y
to the rows and the M4 tracks. An origin on that step from the chip's grid
origin, with the kit's track offsets, keeps the signal pins on the chip's
tracks, and the partitions inside were placed on the same step for that
reason. MX and MY keep the layer directions and move the pin edges with
them. Only R0 was built and checked.

2.2 Neighbours
--------------

The floorplan assumes the neighbours of the following table. The north and
south ones are named in Header-rule stage: specification, section 8.1, and
the west edge is assumed to face the APB master and scan access. The east
edge has no pins.

====== ============================= ========================================= =====================
Edge   Neighbour                     Interface                                 Clock of its budgets
====== ============================= ========================================= =====================
north  flow tracker                  header (``hdr_*``), ``clk``, ``rst_n``    ``clk``
south  content-inspection cluster    result (``res_*``)                        ``clk``
west   APB master and scan access,   APB (``apb_*``), ``pclk``, ``presetn``,   ``pclk``, and ``clk``
       not named as blocks           scan (``scan_*``)                         for chains 0 to 7
east   none assumed                  none                                      \-
====== ============================= ========================================= =====================

3 Pins
======

3.1 Top
-------

The signal pins of the top stand in the groups of the following table. The
allowed range is set by the floorplan, and the placed range of pin centres
is read from the final DEF of run R16. Each pin is 0.024 by 0.084 um and
touches the die edge.

========== ===== ====== ===== ======================== ======================== ============================================
Group      Pins  Edge   Layer Allowed range (um)       Placed range (um)        Ports
========== ===== ====== ===== ======================== ======================== ============================================
clock      1     north  M5    x = 491.20               x = 491.196              ``clk``
header     123   north  M5    x = 364.91 to 617.49     x = 364.908 to 539.340   ``hdr_valid``, ``hdr_ready``,
                                                                                ``hdr_data[119:0]``, ``rst_n``
result     67    south  M5    x = 364.91 to 617.49     x = 461.388 to 488.940   ``res_valid``, ``res_ready``,
                                                                                ``res_data[63:0]``, ``res_last``
west       107   west   M4    y = 112.43 to 133.27     y = 112.524 to 133.260   ``apb_*``, ``pclk``, ``presetn``,
                                                                                ``scan_en``, ``scan_mode``,
                                                                                ``scan_in[8:0]``, ``scan_out[8:0]``
========== ===== ====== ===== ======================== ======================== ============================================

Inside a group the pin placer orders the pins for wire length, and a rerun
of the flow can move pins within the allowed range. The chip should route
to the pins of the delivered LEF rather than to the placed ranges above.
``rst_n`` is at x = 368.172 um, ``pclk`` at y = 120.684 um and ``presetn``
at y = 120.780 um. The supply pins are given in section 6.1.

3.2 Partition
-------------

The partition is already placed inside the top and is listed for
completeness. Its 211 signal pins are on its south edge on M5, in the groups
of the following table, with the x of pin centres measured in the
partition's R0 frame from its final DEF of run R16. In the top the north
partitions are placed R0 and the south ones MX, so that all pins face the
spine band.

============== ===== ======================= ======================= =====================================================
Group          Pins  Allowed range (x, um)   Placed range (x, um)    Ports
============== ===== ======================= ======================= =====================================================
probe          85    1.5 to 40.0             23.868 to 39.996        ``probe_*``, ``filter_*``, ``credit_return``
clock and scan 12    40.5 to 46.0            40.572 to 42.684        ``clk``, ``rst_n``, ``scan_*``
control        80    46.5 to 70.0            54.012 to 69.180        ``ctl_*``
hit            34    70.5 to 88.5            70.716 to 77.052        ``hit_*``
============== ===== ======================= ======================= =====================================================

The partition's supply pins are its VDD and VSS straps on M5, 34 of each,
0.120 um wide at a pitch of 2.7 um over its full height.

4 Clocks and resets
===================

4.1 Clocks
----------

The block has the two clocks of the following table, which are
asynchronous to each other. The functional period of ``clk`` is that of
1.0625 GHz. Both are taken as ideal clocks at the pins, with the
uncertainty below.

========= ======================== ========== ====== ============= =============================
Clock     Pin                      Functional Shift  Uncertainty   Domain
========= ======================== ========== ====== ============= =============================
``clk``   north, M5, x = 491.196   0.941 ns   10 ns  30 ps setup,  core and the eight partitions
                                                     10 ps hold
``pclk``  west, M4, y = 120.684    10 ns      10 ns  30 ps setup,  APB port (``apb_port``)
                                                     10 ps hold
========= ======================== ========== ====== ============= =============================

``clk`` must be the clock of the header source and of the result sink,
since their budgets are counted against it, and ``pclk`` that of the APB
master. The only data between the two domains is the APB handshake, which
is synchronized inside the block and needs a ``pclk`` period of more than
four ``clk`` periods (Header-rule stage: specification, section 7.3); the
rated periods give 10.6. Cells and nets carry 5% of on-chip
variation, and the typical-only SRAM arcs 10%.

The port budgets of section 9 count from the mean clock arrival at the
block's port registers, not from the clock pin. The chip's tree must
therefore clock the neighbours' port registers as late after the block's
clock pin as the block clocks its own, which is the insertion delay of the
following table, from the top's sign-off in run R16. The spread is the
largest distance of a port register's arrival from that mean.

====== ================== =============== =================== ===============
Corner ``clk`` insertion  ``clk`` spread  ``pclk`` insertion  ``pclk`` spread
====== ================== =============== =================== ===============
SS     521.2 ps           23.0 ps         68.5 ps             1.5 ps
TT     397.4 ps           15.4 ps         49.6 ps             1.2 ps
FF     327.3 ps           13.3 ps         39.5 ps             0.9 ps
====== ================== =============== =================== ===============

In ``func`` sign-off holds the 341 ``clk`` port registers within 5% of the
core period (47.05 ps) of the mean, and the 84 ``pclk`` ones within 500 ps.
It reports a clock skew of 119.1 ps for the top's tree, and the clock slew
at the registers reaches 37.8 ps at TT, within the limit of 60 ps.

The partitions are sinks of the top's tree, which takes their latency from
their Liberty views, so their clock pins are reached ahead of the top's
registers by that latency. In the partition's own sign-off its port
registers are clocked at a mean of 242.4 ps after its pin at SS (176.4 ps at
TT and 139.6 ps at FF), with a spread of 14.5 ps, a clock skew of 51.1 ps
and a clock slew of up to 55.3 ps at TT.

4.2 Resets
----------

Each clock domain has a reset of its own, as given in the following
table. Both are active low and asserted asynchronously. Each passes through
a synchronizer whose first flop is cleared by the pin, and ``rst_n`` also
clears the core reset catcher in the APB port. The scan bypass of each
synchronizer is a pair of kept kit cells (an ``AO22x2`` with an ``INVx1`` on
``scan_mode``), which ``scan_mode`` at 0 holds off. In ``func`` the reset
pins therefore reach these clear pins and nothing else (Header-rule stage:
top floorplan and flow, section 8.3). Assertion and release both act on
clock edges, and the chip need not align either reset to a clock. A short
pulse still gives at least one cycle of reset. Two ``rst_n`` pulses must be
at least five rising ``pclk`` edges apart, so after ``rst_n`` rises it must
stay high until ``pclk`` has risen five times (Header-rule stage:
interface, section 6.1). With ``pclk`` running at its rated period, a high
time of more than 50 ns ensures this, and while ``pclk`` is stopped no time
does.

=========== ========================= =========== ===================================== ===================
Reset       Pin                       Domain      Acts and releases                     Clock that must run
=========== ========================= =========== ===================================== ===================
``rst_n``   north, M5, x = 368.172    ``clk``     third or fourth ``clk`` edge after    ``clk``, and
                                                  the pin falls or rises                ``pclk`` for the
                                                                                        APB port to see it
``presetn`` west, M4, y = 120.780     ``pclk``    third or fourth ``pclk`` edge after   ``pclk``
                                                  the pin falls or rises
=========== ========================= =========== ===================================== ===================

The partitions receive the synchronized core reset on their ``rst_n`` pins,
which they register at the input. After every core reset the block clears
its tables for about 2,050 ``clk`` cycles and admits no header until
software has set ``CTRL.ENABLE``.

4.3 Reset of one domain alone
-----------------------------

Either reset may be applied while the other domain runs. What each does at
the ports is summarized in the following table. The full rules are in
Header-rule stage: interface, section 6, and the failing cases that shaped
them in Header-rule stage: design review, cases S2 to S4.

=============== ============================================= ==============================================
Port group      Core reset alone (``rst_n``)                  APB reset alone (``presetn``)
=============== ============================================= ==============================================
header          ``hdr_ready`` falls on the ``clk`` edge at    unaffected
                which the reset acts. Headers taken up to
                that edge return no result.
result          ``res_valid`` falls on the same edge, so a    unaffected
                packet can end without ``res_last``. The
                next packet starts with beat 0.
APB             an access that completes while ``apb_port``   ``apb_pready``, ``apb_pslverr`` and
                sees the reset ends with ``apb_pslverr`` and  ``apb_prdata`` are 0. An access in progress
                has no effect, as Header-rule stage:          is abandoned. A command that the core had
                interface, section 6.1, gives in full.        taken still completes in the core, but it is
                                                              not reported and its read data is lost.
registers       ``CTRL``, ``ADDR`` and DATA read 0, and       unchanged
                ``STATUS.CORE_RESET`` reads 1.
tables          cleared, to be reloaded by software           unchanged
=============== ============================================= ==============================================

Because the core reset is asserted on ``clk`` edges, ``hdr_ready`` and
``res_valid`` never change between edges, and neighbours that keep running
on ``clk`` see a clean handshake. After an APB reset, an access that the
core has not yet taken has no effect. Software reads back what it needs.

5 Scan
======

The block has nine scan chains, each with one ``scan_in`` and one
``scan_out`` bit, as listed in the following table. Each chain stays in one
clock domain and needs no lockup latch. The lengths were traced on the
final netlists of both levels in run R16, with the partitions' chains of 940
and 941 flops, and are unchanged from the layout of commit ``04e44e9``.

====== ==================== ======== ============ ===============================================
Chain  Ports                Clock    Flops        Contents
====== ==================== ======== ============ ===============================================
0      ``scan_in[0]``,      ``clk``  7,520        partition chain 0, from ``u_bank0`` to
       ``scan_out[0]``                            ``u_bank7``
1 to 3 ``scan_in[3:1]``,    ``clk``  7,528 each   partition chains 1 to 3, from ``u_bank0`` to
       ``scan_out[3:1]``                          ``u_bank7``
4 to 7 ``scan_in[7:4]``,    ``clk``  2,289 each   top ``clk`` flops in four bands by height
       ``scan_out[7:4]``
8      ``scan_in[8]``,      ``pclk`` 90           top ``pclk`` flops
       ``scan_out[8]``
====== ==================== ======== ============ ===============================================

The block has two modes. In ``func`` both ``scan_en`` and ``scan_mode`` are
held at 0. In ``shift`` both are held at 1 and both clocks run at 10 ns.
``scan_mode`` bypasses the reset synchronizers and holds the SRAM chip
enables low. In that mode ``rst_n`` and ``presetn`` are ordinary inputs
with budgets and hold checks. The three first flops of the reset synchronizers
have an asynchronous clear and no scan twin, and stay out of the chains. A
capture mode (``scan_en`` at 0 with ``scan_mode`` at 1) has no constraints
and was not timed.

6 Supply
========

6.1 Straps and supply pins
--------------------------

The grid reaches from the rows to an M8 and M9 mesh over the whole die. The
layers that meet the chip or the partitions are listed in the following
table. The full grid is given in Header-rule stage: top floorplan and flow,
section 5.1.

======== ============================================= ====== ====== ==========
Layer    Use                                           Width  Pitch  Direction
======== ============================================= ====== ====== ==========
M9       supply pins of the top, full height           2.000  6.480  north-south
M8       mesh, full width                              2.000  6.480  east-west
M7       straps over the die                           0.544  5.400  north-south
M6       straps over the die, joined to the partitions 0.288  5.400  east-west
M5       supply pins of each partition                 0.120  2.700  north-south
======== ============================================= ====== ====== ==========

Widths and pitches are in um, and the pitch is that of one supply. VDD and
VSS alternate with 1.24 um between them on M8 and M9. The final DEF holds
151 VDD straps on M9, centred at x = 4.240 + 6.48 k um, and 152 VSS straps
centred at x = 1.000 + 6.48 k um, all of them supply pins of the top.

6.2 Bumps
---------

The block is fed from bumps over its area, a checkerboard of 35 columns and 9
rows at a pitch of 28 um spread evenly over the die. VDD stands where
column plus row is even (158 bumps) and VSS where it is odd (157 bumps).
Each bump is 16 um wide and feeds the M9 straps of its supply under it. The
positions are given in the following table.

====== ==================================================== ========
Axis   Positions (um)                                       Step (um)
====== ==================================================== ========
x      14.035 + 28.071 i, i = 0 to 34 (14.035 to 968.441)   28.071
y      13.650 + 27.300 j, j = 0 to 8 (13.650 to 232.050)    27.300
====== ==================================================== ========

Sign-off takes each bump as an ideal source at 0.70 V, three points along
each M9 strap under its pad (1,260 points on VDD and 1,413 on VSS). The drops of section 6.3 hold only if the chip
places bumps at these positions, or feeds the M9 straps at least as well.
The package and any chip grid above M9 are outside them.

6.3 Power and static drop
-------------------------

The static drop limit of 3% a rail is split into 0.6% inside the
partition and 2.4% at the top (Header-rule stage: specification, section
8.5). The drops of both levels in run R16 are given in the following table.
The partition's run feeds each rail at its 34 M5 supply pins. The top's
run takes each partition as a load of the 57.96 mW of its partition run,
and the drops of the two levels add.

========== ============================= ========= ======== ======== =====
Level      Run                           Power     VDD      VSS      Limit
========== ============================= ========= ======== ======== =====
partition  R16, sign-off                 57.96 mW  0.157%   0.163%   0.6%
top        R16, sign-off                 592.8 mW  2.00%    2.02%    2.4%
both       sum of the two worst points   \-        2.15%    2.18%    3%
========== ============================= ========= ======== ======== =====

The top's worst points are 14.0 mV on VDD at ``u_bank4`` and 14.1 mV on
VSS at ``u_bank7``, and the partition's are 1.10 mV on VDD and 1.14 mV on
VSS, both at the counter SRAM ``u_filter.g_counter[1].u_sram``. The sum is
an upper bound, since the worst points of the two levels need not coincide.
The power is that of the workload run at TT, of which 579.4 mW is in macros
(the partitions and the SRAMs), and it draws about 850 mA at 0.70 V.

7 Keep-outs and layers above
============================

The block uses all metal layers of the kit over its whole outline, as
given in the following table. Sign-off found no signal net above M7 and no
supply above M9.

========= ================================================ =====================
Layers    Use over the block                               Free for the chip
========= ================================================ =====================
M1 to M7  signals, clocks (M4 to M7), rails and straps     no
M8        supply mesh                                      no
M9        supply mesh, the top's supply pins               supply only, to join
                                                           the M9 straps
above M9  bumps of section 6.2                             bumps only
========= ================================================ =====================

The chip may therefore route no signal over the block, and connects to it
only at the pins of section 3 and at the M9 straps. The core is the die,
and cells and straps reach the outline. The partitions of columns 0 and 3
touch the west and east edges, and each partition touches the north or the
south edge. The block carries no halo, and the spacing to neighbouring
blocks is for the chip floorplan to set.

For completeness, the partition obstructs M1 to M5 over its whole outline,
and the top crosses it on M6 and M7. Rows of the top stop 1 um short of
every partition and SRAM, and the top's core grid keeps the same 1 um from
the partitions' edges.

8 Drivers and loads at the ports
================================

Both levels were timed with the port environment of the following table,
from ``constraints/classifier.sdc`` and ``constraints/bloom_bank.sdc``.

=========== ============================ ============ ====================================
Level       Driver of every input        Output load  Other limits
=========== ============================ ============ ====================================
top         ``BUFx4_ASAP7_75t_R``, pin Y 10 fF        the kit's Liberty limits, and a
                                                      buffer between each port and logic
partition   ``BUFx4_ASAP7_75t_R``, pin Y 10 fF        250 ps slew and a fanout of 32 on
                                                      every net
=========== ============================ ============ ====================================

A driver weaker than a BUFx4, or a load above 10 fF, takes from the
budgets of section 9. The partition's Liberty views are written without
the driving cell, which would otherwise add its delay to each arc.

9 Port budgets
==============

9.1 Top
-------

The budgets of the top are the I/O delays of ``constraints/classifier.sdc``,
given in the following table in ps. An input budget is the time after the
clock edge at which the outside presents the input at the pin, and an output
budget is the time that the outside needs after the pin before its
capturing edge. Late budgets are checked for setup, early ones for hold.

==================== ================================================= ======== ======== ======== ======== ========
Group                Ports                                             Clock    In late  In early Out late Out early
==================== ================================================= ======== ======== ======== ======== ========
header               ``hdr_valid``, ``hdr_data`` in, ``hdr_ready`` out ``clk``  425      0        425      0
result               ``res_ready`` in, ``res_valid``, ``res_data``,    ``clk``  375      0        375      0
                     ``res_last`` out
APB                  ``apb_*``                                         ``pclk`` 5,000    0        5,000    0
core reset and scan  ``rst_n``, ``scan_en``, ``scan_mode``,            ``clk``  425      0        375      0
                     ``scan_in[7:0]`` in, ``scan_out[7:0]`` out
APB reset and scan   ``presetn``, ``scan_in[8]`` in, ``scan_out[8]``   ``pclk`` 425      0        375      0
                     out
every port, shift    all signal ports                                  domain   3,000    0        3,000    0
==================== ================================================= ======== ======== ======== ======== ========

In ``func`` the resets carry two exceptions. Hold is not checked from
``rst_n`` and ``presetn``, because they are asserted asynchronously, and
their paths are bounded to two core periods (1,882 ps). The bound covers
only the clear pins that the raw resets reach (section 4.2): the first flop
of the core reset synchronizer and the core reset catcher for ``rst_n``, and
the first flop of the APB reset synchronizer for ``presetn``. The catcher is
clocked by ``pclk``, so without the bound its recovery check would be timed
within one core period. ``scan_en`` and ``scan_mode`` are held constant in
each mode, and their budgets time no path.

9.2 Partition
-------------

The partition was closed against ``constraints/bloom_bank.sdc``, whose
budgets are given in the following table in ps. Sign-off of the partition
applies the same budgets. Every pin meets a ``bank_link`` register in the
spine 50 to 450 um away, so the top takes 60% of the period outside on both
sides and the partition keeps 40%. The scan chain hops from bank to bank
across the die, up to about 570 um between two banks' edges, and its paths
inside the partition are short. In ``func`` the top therefore takes 80% of
the period at the scan inputs and 72% at ``scan_out``. The early side
assumes 5% of the functional period outside for inputs (47.05 ps) and none
for outputs. The shift mode keeps that early bound in absolute time, since
the same wires and registers set it at any period.

======== ============================================ ========= ======= ======= ======= =======
Group    Ports                                        Direction Func    Func    Shift   Shift
                                                                late    early   late    early
======== ============================================ ========= ======= ======= ======= =======
probe    ``probe_valid``, ``probe_data``              in        564.6   47.05   6,000   47.05
probe    ``probe_hold``                               out       564.6   0       6,000   0
filter   ``filter_valid``, ``filter_pass``,           out       564.6   0       6,000   0
         ``filter_tag``
credit   ``hit_credit``                               in        564.6   47.05   6,000   47.05
credit   ``credit_return``                            out       564.6   0       6,000   0
hit      ``hit_valid``, ``hit_data``                  out       564.6   0       6,000   0
ctl      ``ctl_valid``, ``ctl_op``, ``ctl_addr``,     in        564.6   47.05   6,000   47.05
         ``ctl_wdata``
ctl      ``ctl_done``, ``ctl_rdata``                  out       564.6   0       6,000   0
rst_n    ``rst_n``                                    in        564.6   47.05   6,000   47.05
scan     ``scan_en``, ``scan_mode``, ``scan_in``      in        752.8   47.05   6,000   47.05
scan     ``scan_out``                                 out       677.5   0       6,000   0
======== ============================================ ========= ======= ======= ======= =======

Like the top's, these budgets count from the mean clock arrival at the
partition's port registers.

9.3 Margins at sign-off
-----------------------

The worst slacks of both sign-off runs of R16, on sign-off's own extraction,
are given in the following table. All are in ``func`` except the removal
check, which only the shift mode times.

=================== ==================================== ================================
Figure              Top                                  Partition
=================== ==================================== ================================
setup, SS           +40.1 ps, from ``hdr_data[64]``      +16.7 ps, from ``scan_in[2]``
output setup, SS    +184.9 ps, ``scan_out[1]``           +76.6 ps, ``scan_out[0]``
hold, FF            +13.1 ps, from ``apb_pwdata[29]``    +14.6 ps, inside
output hold, FF     +64.6 ps, ``res_data[23]``           +53.2 ps, ``filter_tag[0]``
recovery, SS        +373.6 ps, from ``rst_n``            \-
removal, shift, FF  +8.8 ps, from ``rst_n``              \-
=================== ==================================== ================================

The top's sign-off times the partitions by their Liberty views. The
project's own checks also time both levels flat, with the parasitics of
both, and measure at every pin of the eight partition instances how much of
the period the top uses against the budgets of section 9.2. Flat timing
passes, with +46.5 ps of setup in ``func`` at SS and +13.0 ps of hold in
``func`` and +1.4 ps in shift at FF. Every one of the 13,056 bounds is
met. The worst margins against the budgets on the final layouts of R16, in
``func``, are given in the following table in ps. The shift mode gives the
same early margins, and its late margins are larger by its 10 ns period.

======================= ===================================== =====================================
Group, direction, bound R0 (``u_bank0`` to ``u_bank3``)       MX (``u_bank4`` to ``u_bank7``)
======================= ===================================== =====================================
probe in, early         +6.4 (``u_bank3/probe_data[35]``)     +10.5
probe in, late          +293.0                                +286.0
probe out, early        +15.7                                 +14.6
filter out, early       +15.4                                 +42.2
filter out, late        +211.1                                +219.0
hit out, early          +8.9                                  +9.5
hit out, late           +253.5                                +264.6
credit in, early        +17.9                                 +13.4
credit out, early       +17.2                                 +17.1
ctl in, early           +13.7                                 +10.9
ctl in, late            +322.5                                +330.6
ctl out, early          +12.1                                 +10.5
ctl out, late           +199.4                                +197.4
rst_n in, late          +131.8                                +130.9
scan in, early          +11.1                                 +12.0
scan in, late           +52.7 (``u_bank0/scan_in[2]``)        +188.0
scan out, early         +23.3                                 +34.4
scan out, late          +116.3                                +86.1
======================= ===================================== =====================================

The top's repair works on the partitions' timing views, which carry the
partition's real input hold needs rather than the 47.05 ps budget. The top's
flow therefore measures the budgets itself after its ECO stage, with its own
extraction, and puts delay cells at the 756 pins whose early margin lies
under 13 ps (run R15). The late margin that those cells cost is largest at
``u_bank0/scan_in``, fed from the top's own ``scan_in`` ports, whose budgets
are 0 early and 425 ps late (section 9.1): 52.7 ps remain there. A chip
that drives ``scan_in`` later than its budget takes that margin first.

10 Views
========

``make handoff`` writes the views of each level into
``build/compact/handoff/classifier`` and ``build/compact/handoff/bloom_bank``
from the final files, without starting the flow. The files are listed in the
following table. The corners are those of the kit, SS being 0.63 V and
100 C.

========== ================================================ ================================================
View       ``classifier``                                   ``bloom_bank``
========== ================================================ ================================================
GDS        ``classifier.gds``, final layout, partitions     ``bloom_bank.gds``, final layout
           merged in
LEF        ``classifier.lef``, abstract, outline, pins and  ``bloom_bank.lef``, abstract, M5 pins, M1 to
           obstructions                                     M5 obstructed
Verilog    ``classifier.v``, final netlist without taps     ``bloom_bank.v``, final netlist without taps
           and fillers                                      and fillers
Liberty    ``classifier_SS.lib``, ``_TT``, ``_FF``, an      ``bloom_bank_SS.lib``, ``_TT``, ``_FF``, timing
           abstract timing model of its ports in ``func``,  model in ``func`` with the clock tree's
           made as for the partition                        latency
SPEF       ``classifier_SS.spef``, ``_TT``, ``_FF``         ``bloom_bank_SS.spef``, ``_TT``, ``_FF``
SDC        ``classifier_func.sdc``,                         ``bloom_bank_func.sdc``,
           ``classifier_shift.sdc``                         ``bloom_bank_shift.sdc``,
                                                            ``bloom_bank_budget.sdc``
========== ================================================ ================================================

The top's timing model of each corner is written in a session of its own,
on the partition's view of the same corner. The kit's extraction rules hold one RC
model, so the SPEF of the three corners differ only in their headers. The
mode SDC are the constraints of each mode with the reference point of the
port budgets resolved on the layout. The budget SDC is the partition's
source constraints, which take that reference from a procedure of the
sign-off installation. Neither level's GDS holds layout for the SRAMs
(section 11).

The target fails unless every file exists, is complete in its format and
names the level's ports, and unless every clock arc of a level's timing
models (each output's clock-to-output, the clock port's tree latency, at
the smallest slew and load) is faster at FF than at TT and at TT than at
SS. A model written with several corners loaded gets the slow corner's
delays at the fast one and so hides hold misses at the top; the models here
are written one corner a session. On the release 1.1 views the order held
for 320 arcs of the partition and 448 of the top (run R21, ``make handoff``
on layouts whose final DEF equal those of release run R20). ``make
handoff_check_bad`` shows the same check failing on bad views (an empty
Liberty file, a truncated netlist, a LEF without ``hit_data``, a missing
GDS, and a fast model that carries the slow corner's delays).

11 Sign-off status and estimates
================================

Both levels are signed off. In the release run R16 the partition's run and
the top's run each ended SIGNOFF PASS under the release bars, the
partition's with 29 checks passed and five not applicable and the top's
with 30 passed and four not applicable, and the project's seven own checks
passed. The top's run read the partition's report as passing. The figures
of this datasheet still rest on the estimates and partial checks of the
following table.

================== ===========================================================================
Item               State
================== ===========================================================================
SRAM timing        the SRAMs have a typical view only, used at all corners with 10% derate
                   in place of 5%. Paths through the SRAMs and the hold at their inputs are
                   therefore estimates.
SRAM power         what the SRAMs' Liberty and the stated values give (10 mW a trie SRAM,
                   6 mW the hit store, 36 mW the SRAMs of a partition), so power and drop
                   are estimates
SRAM layout        none in the kit. The SRAMs are black boxes in the GDS, and DRC and LVS
                   take their LEF pins.
LVS                the kit has no LVS deck. Metal and vias were traced to the cells' pins and
                   no device was extracted. At the top the partitions were traced to their
                   pins, and inside they were checked in the partition run.
DRC                run on sampled windows of 10 um, 495 of 2,475 at the top and 36 of 120 in
                   the partition. Markers in the rules that stock blocks also break (748,737
                   at the top in 18 rules, 17,702 in the partition in 9 rules) are not judged.
antenna            not checked, since the kit has no antenna rules
extraction         one set of RC rules for all corners
drop               static only, with ideal supplies, on activity of a simulation without
                   cell delays. Dynamic drop and glitch power are not included.
equivalence        proved only with ``scan_en`` and ``scan_mode`` at 0, and ``scan_out`` not
                   compared, so the scan bypass is checked by the shift-mode timing alone
crossings          found by structure in ``func``. The shift mode was not searched.
port budgets       all 13,056 bounds met on sign-off's parasitics (section 9.3). The top's flow
                   meets them by a budget ECO on its own extraction, with 8 ps allowed for the
                   difference between the two.
views              the views of ``make handoff`` on the final layouts were not read for
                   this datasheet
chip context       abutment, the chip's tree and DRC across the block's edges are not checked
================== ===========================================================================

12 Release 1.1
==============

Release 1.1 adds the three filter statistics counters at 0x20 to 0x28 of
the register map (Header-rule stage: interface description, section 3.1;
Header-rule stage: specification, section 10). It was made as a functional
ECO on the routed layout of release 1.0, and the partition is unchanged.
At commit ``c0dc7df``, ``make handoff_release_1_1`` hands off release
1.1, and ``make handoff_release_1_1 HO_TOP=build/classifier`` release 1.0. The figures of this section are those
of the release run R20 (commit ``97f7076``); the sections above keep
those of release 1.0, and the following table lists what release 1.1
changes in them.

======================== ====================================================================
Item                     Release 1.1
======================== ====================================================================
outline, pins, supply,   unchanged: sign-off's frozen check finds no change of ports, pins,
keep-outs                pin order or outline against release 1.0, and no start cell moved
                         or resized
register map             ``PROBE_COUNT``, ``PASS_COUNT`` and ``FALSE_POSITIVE_COUNT``,
                         32 bits, read-write, cleared by a core reset and kept through an
                         APB reset
scan chains              chains 4 to 7 hold 2,291, 2,342, 2,374 and 2,417 flops, in place of
                         2,289 each; chains 0 to 3 and 8 are unchanged
``clk`` insertion        mean arrival at the 341 ``clk`` port registers 522.9 ps at SS, 398.7 ps
                         at TT and 328.4 ps at FF (release 1.0: 521.2, 397.4 and 327.3 ps),
                         spread 23.8 ps at SS; ``pclk`` unchanged; clock slew 37.9 ps at TT
margins                  setup +41.3 ps at SS from ``hdr_data[64]``, hold +14.4 ps at FF from
                         ``apb_paddr[0]``, removal in shift at FF +9.3 ps, output setup
                         +184.0 ps, output hold +64.0 ps; flat timing of both levels +43.1 ps
                         of setup at SS, and +14.0 ps (func) and +1.9 ps (shift) of hold at
                         FF
power and drop           593.3 mW on the workload at TT; static drop 2.00% on VDD and 2.02% on
                         VSS at the top, 2.15% and 2.18% with the partition's added
port budgets             all 13,056 bounds met, worst margin +6.9 ps at ``u_bank3/probe_data[35]``,
                         early, FF
======================== ====================================================================

The release 1.1 top ended SIGNOFF PASS under the release bars in R20, with
31 checks passed and three not applicable, and the project's checks passed
on it. The estimates and partial checks of section 11 hold for it too.

13 Release 2.0
==============

Release 2.0 is release 1.1's function on a smaller outline (Header-rule
stage: release 2.0 compact floorplan), with the APB handshake kept correct
across a reset of one domain (Header-rule stage: specification, section
7.3). The partition keeps its area, its
pins on one edge and its views, on a lower and wider outline, and the top
keeps its arrangement of mirrored pairs on a shorter and lower strip. Ports,
clocks, resets, scan order, supply layers and port budgets are those of the
sections above. ``make handoff`` writes its views into
``build/compact/handoff/``, with the same files and checks as section 10.
The figures of this section are those of the release run R29 (commit
``77f2f38``), whose layouts are R28's, and the following table lists what
release 2.0 changes.

======================== ====================================================================
Item                     Release 2.0
======================== ====================================================================
die                      904.122 by 230.580 um (208,472 um2), 3.921:1, 13.6% below release
                         1.0's 241,394 um2
partition                96.714 by 107.190 um (10,366.8 um2), pins on its south edge on M3
                         and M5 at x = 25.0 to 79.5 um (release 1.0: 93.852 by 110.430 um,
                         x = 23.9 to 77.0 um)
partitions placed        columns at x = 0.000, 108.432, 698.976 and 807.408 um, the north
                         row R0 at y = 123.390 um, the south row MX at y = 0
spine band               y = 107.190 to 123.390 um (16.2 um, release 1.0: 24.84 um)
header pins              122 ``hdr_*`` and ``rst_n`` on M5 at x = 336.396 to 512.940 um on
                         the north edge, ``clk`` at x = 452.124 um
result pins              67 on M5 at x = 437.100 to 450.540 um on the south edge
west pins                107 on M4 at y = 109.260 to 121.356 um
M9 supply pins           139 VDD straps centred at x = 4.240 + 6.48 k um and 140 VSS straps
                         at x = 1.000 + 6.48 k um
bumps                    32 columns and 8 rows, 128 of each supply, at x = 14.127 +
                         28.254 i um (i = 0 to 31) and y = 14.411 + 28.823 j um (j = 0 to
                         7), 16 um wide, VDD where column plus row is even
scan chains              chains 4 to 7 of 2,357 flops each, chain 8 of 91,
                         chains 0 to 3 as in release 1.0
margins                  setup +43.1 ps at SS, hold +13.8 ps at FF, removal of ``rst_n``
                         +5.9 ps in shift at FF; flat timing of both levels +49.6 ps of
                         setup at SS, and at FF +13.7 ps of hold in func and +2.2 ps of
                         removal of ``rst_n`` in shift, with 10% of derate on every
                         typical-only SRAM; partition setup +5.5 ps, hold +14.3 ps
power and drop           593.3 mW on the workload at TT; static drop 1.50% on VDD and 1.33%
                         on VSS at the top, within its share of 2.4%, and 0.24% in the
                         partition;
                         the top's M6 pairs straddle each partition row's middle (VSS and VDD
                         at 53.403 and 53.787 um in the south row, 176.793 and 177.177 um in
                         the north row)
port budgets             all 13,056 bounds met, worst margin +9.9 ps at ``u_bank4/ctl_rdata[18]``,
                         early, SS
======================== ====================================================================

The partition's LEF (``bloom_bank.lef`` of the hand-off) gives its pins and
keep-outs, and the top's LEF its own. The release 2.0 top is not signed
off: sign-off fails its die goal of 193,100 um2 alone. The drop of this
section holds only with the chip's supply at least as strong as the bumps
above.
