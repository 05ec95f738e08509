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

Figures of the top are taken from the routed top of commit ``04e44e9`` and
its sign-off run. Figures of the partition are taken from run R02 at commit
``6b40119``, whose views and GDS the top was built and signed off with. The
top is not signed off yet (section 11).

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
allowed range is set by the floorplan, and the placed range is read from the
final DEF of commit ``04e44e9``. Each pin is 0.024 by 0.084 um and touches
the die edge.

========== ===== ====== ===== ======================== ======================== ============================================
Group      Pins  Edge   Layer Allowed range (um)       Placed range (um)        Ports
========== ===== ====== ===== ======================== ======================== ============================================
clock      1     north  M5    x = 491.20               x = 491.196              ``clk``
header     123   north  M5    x = 364.91 to 617.49     x = 364.908 to 516.876   ``hdr_valid``, ``hdr_ready``,
                                                                                ``hdr_data[119:0]``, ``rst_n``
result     67    south  M5    x = 364.91 to 617.49     x = 474.444 to 489.516   ``res_valid``, ``res_ready``,
                                                                                ``res_data[63:0]``, ``res_last``
west       107   west   M4    y = 112.43 to 133.27     y = 112.524 to 133.260   ``apb_*``, ``pclk``, ``presetn``,
                                                                                ``scan_en``, ``scan_mode``,
                                                                                ``scan_in[8:0]``, ``scan_out[8:0]``
========== ===== ====== ===== ======================== ======================== ============================================

Inside a group the pin placer orders the pins for wire length, and a rerun
of the flow can move pins within the allowed range. The chip should route
to the pins of the delivered LEF rather than to the placed ranges above.
``pclk`` is at y = 120.684 um and ``presetn`` at y = 120.780 um. The supply
pins are given in section 6.1.

3.2 Partition
-------------

The partition is already placed inside the top and is listed for
completeness. Its 211 signal pins are on its south edge on M5, in the groups
of the following table, with x measured in the partition's R0 frame from
the LEF of run R02. In the top the north partitions are placed R0 and
the south ones MX, so that all pins face the spine band.

============== ===== ======================= ======================= =====================================================
Group          Pins  Allowed range (x, um)   Placed range (x, um)    Ports
============== ===== ======================= ======================= =====================================================
probe          85    1.5 to 40.0             23.856 to 40.008        ``probe_*``, ``filter_*``, ``credit_return``
clock and scan 12    40.5 to 46.0            40.560 to 42.696        ``clk``, ``rst_n``, ``scan_*``
control        80    46.5 to 70.0            54.000 to 69.192        ``ctl_*``
hit            34    70.5 to 88.5            70.704 to 77.064        ``hit_*``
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
is synchronized inside the block. Cells and nets carry 5% of on-chip
variation, and the typical-only SRAM arcs 10%.

The port budgets of section 9 count from the mean clock arrival at the
block's registers, not from the clock pin. The chip's tree must therefore
clock the neighbours' port registers as late after the block's clock pin as
the block clocks its registers, which is the insertion delay of the
following table, from the sign-off run of commit ``04e44e9``. In ``func``
sign-off holds the port registers within 5% of the core period (47 ps) of
the mean. The worst ``clk`` port register sat 14 ps from it at SS and the
worst ``pclk`` one 1.4 ps.

====== ================== ===================
Corner ``clk`` insertion  ``pclk`` insertion
====== ================== ===================
SS     529 ps             70 ps
TT     404 ps             51 ps
FF     333 ps             40 ps
====== ================== ===================

The partitions are sinks of the top's tree, which takes their latency from
their Liberty views. Their clock pins are reached at 300 to 306 ps at SS,
ahead of the top's registers at 550 to 573 ps (Header-rule stage: top
floorplan and flow, section 8.2).

4.2 Resets
----------

Each clock domain has a reset of its own, as given in the following
table. Both are active low and asserted asynchronously. Each passes through
a synchronizer whose first flop is cleared by the pin. Assertion and release
therefore both act on clock edges, and the chip need not align either reset
to a clock. A short pulse still gives at least one cycle of reset.

=========== ========================= =========== ===================================== ===================
Reset       Pin                       Domain      Acts and releases                     Clock that must run
=========== ========================= =========== ===================================== ===================
``rst_n``   north, M5, x = 364.908    ``clk``     third or fourth ``clk`` edge after    ``clk``, and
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
APB             an access in progress, or started during the  ``apb_pready``, ``apb_pslverr`` and
                reset or in the first ``pclk`` cycle after    ``apb_prdata`` are 0. An access in progress
                it, completes with ``apb_pslverr`` and has no is abandoned. A command that the core had
                effect. The command is not run again after    taken still completes in the core, but it is
                the reset.                                    not reported and its read data is lost.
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
clock domain and needs no lockup latch. The lengths were counted on the
final netlist of commit ``04e44e9``, with the partitions' chains of 940 and
941 flops.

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
``scan_mode`` bypasses both reset synchronizers and holds the SRAM chip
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
each M9 strap under its pad. The drops of section 6.3 hold only if the chip
places bumps at these positions, or feeds the M9 straps at least as well.
The package and any chip grid above M9 are outside them.

6.3 Power and static drop
-------------------------

The static drop limit of 3% a rail is split into 0.6% inside the
partition and 2.4% at the top (Header-rule stage: specification, section
8.5). The drops of both levels are given in the following table. The top's
run takes each partition as a load of the power of its partition run, and
the drops of the two levels add.

========== ======================================== ========= ======== ======== =====
Level      Run                                      Power     VDD      VSS      Limit
========== ======================================== ========= ======== ======== =====
partition  R02, commit ``6b40119``, sign-off        58.0 mW   0.171%   0.163%   0.6%
top        commit ``04e44e9``, sign-off, revised    592.8 mW  2.00%    2.02%    2.4%
           grid
both       sum of the two worst points              \-        2.17%    2.18%    3%
========== ======================================== ========= ======== ======== =====

The top's worst points were 14.0 mV on VDD at ``u_bank4`` and 14.1 mV on
VSS at ``u_bank7``. The sum is an upper bound, since the worst points of the
two levels need not coincide. The power is that of the workload run at TT,
of which 579 mW is in macros (the partitions and the SRAMs), and it draws
about 850 mA at 0.70 V.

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
``rst_n`` and ``presetn``, because they are asserted asynchronously. Every
path from them is bounded to two core periods (1,882 ps), because synthesis
merges the core reset synchronizer's scan bypass into a gate with a term
from ``rst_n`` that case analysis cannot cut (Header-rule stage: top
floorplan and flow, section 8.3). ``scan_en`` and ``scan_mode`` are held
constant in each mode, and their budgets time no path.

9.2 Partition
-------------

The partition was closed against ``constraints/bloom_bank.sdc``, whose
budgets are given in the following table in ps. Every pin meets a
``bank_link`` register in the spine 50 to 450 um away, so the top takes 60%
of the period outside on both sides and the partition keeps 40%. The early
side assumes 5% of the period outside for inputs and none for outputs.

======== ============================================ ========= ======= ======= ======= =======
Group    Ports                                        Direction Func    Func    Shift   Shift
                                                                late    early   late    early
======== ============================================ ========= ======= ======= ======= =======
probe    ``probe_valid``, ``probe_data``              in        564.6   47.05   6,000   500
probe    ``probe_hold``                               out       564.6   0       6,000   0
filter   ``filter_valid``, ``filter_pass``,           out       564.6   0       6,000   0
         ``filter_tag``
credit   ``hit_credit``                               in        564.6   47.05   6,000   500
credit   ``credit_return``                            out       564.6   0       6,000   0
hit      ``hit_valid``, ``hit_data``                  out       564.6   0       6,000   0
ctl      ``ctl_valid``, ``ctl_op``, ``ctl_addr``,     in        564.6   47.05   6,000   500
         ``ctl_wdata``
ctl      ``ctl_done``, ``ctl_rdata``                  out       564.6   0       6,000   0
rst_n    ``rst_n``                                    in        564.6   47.05   6,000   500
scan     ``scan_en``, ``scan_mode``, ``scan_in``      in        564.6   47.05   6,000   500
scan     ``scan_out``                                 out       564.6   0       6,000   0
======== ============================================ ========= ======= ======= ======= =======

Like the top's, these budgets count from the mean clock arrival at the
partition's registers.

9.3 Margins at sign-off
-----------------------

The worst slacks at sign-off, on its extraction in ``func``, are
given in the following table.

=========================== =============================== ================================
Figure                      Top, commit ``04e44e9``         Partition, R02
=========================== =============================== ================================
setup, SS                   +19.0 ps, between two           +84.5 ps, inside
                            partitions' scan pins
output setup, SS            +240.6 ps, ``hdr_ready``        +93.0 ps, ``ctl_rdata[13]``
hold, FF                    +14.3 ps, from ``apb_pwrite``   +15.1 ps, inside
output hold, FF             +63.6 ps, ``res_data[5]``       +45.8 ps, ``filter_tag[2]``
recovery, SS                +455.9 ps, from ``rst_n``       \-
removal, shift, FF          +14.5 ps, from ``presetn``      \-
=========================== =============================== ================================

10 Views
========

The views are built by ``make handoff`` into ``build/handoff/``, one
folder a level. The target is being written, and the file list of the
following table is to be confirmed when it lands. The corners are those of
the kit, SS being 0.63 V and 100 C.

================== ================================================== =================================================
View               ``classifier``                                     ``bloom_bank``
================== ================================================== =================================================
GDS                final layout, partitions merged in                 final layout
LEF                abstract, outline, pins and obstructions           abstract, M5 pins, M1 to M5 obstructed
Liberty            SS, TT and FF, abstract timing model of its ports  SS, TT and FF, with the clock tree's latency
Verilog            final netlist                                      final netlist
SPEF               one a corner                                       one a corner
SDC                ``func`` and ``shift``                             ``func`` and ``shift``, and the port budget SDC
================== ================================================== =================================================

Until then, the partition's LEF, Liberty, SPEF and budget SDC are written
by ``make bloom_bank_views_final`` into ``build/bloom_bank/views``, and
each level's GDS, DEF, netlist and SPEF stand in ``build/<level>/final.*``.
Neither level's GDS holds layout for the SRAMs (section 11). The SPEF of the
three corners come from one set of extraction rules and carry the same
parasitics. The constraints take the reference point of the port budgets
from a procedure of the sign-off installation, and the delivered SDC must
carry that reference resolved.

11 Estimates and checks not run
===============================

The figures of this datasheet rest on the estimates and partial checks of
the following table.

================== ===========================================================================
Item               State
================== ===========================================================================
SRAM timing        the SRAMs have a typical view only, used at all corners with 10% derate
                   in place of 5%. Paths through the SRAMs and the hold at their inputs are
                   therefore estimates.
SRAM power         stated values (10 mW a trie SRAM, 6 mW the hit store, 36 mW the SRAMs of
                   a partition), which make power and drop estimates
SRAM layout        none in the kit. The SRAMs are empty cells in the GDS, and DRC and LVS
                   take their LEF pins.
LVS                the kit has no LVS deck. Metal and vias were traced to the cells' pins and
                   no device was extracted. At the top the partitions were traced to their
                   pins, and inside they were checked in the partition run.
DRC                run on sampled windows of 10 um, 495 of 2,475 at the top and 36 of 120 in
                   the partition. Markers in the rules that stock blocks also break (748,427
                   at the top, 18,246 in the partition) are not judged.
antenna            not checked, since the kit has no antenna rules
extraction         one set of rules for all corners
drop               static only, with ideal sources at the bumps, on activity of a zero-delay
                   simulation. Dynamic drop and glitch power are not included.
scan               the chains were counted on the final netlist. The project's shift check
                   last ran on an earlier layout of the top, and equivalence was proved only
                   in ``func``.
chip context       abutment, the chip's tree and DRC across the block's edges are not checked
sign-off status    the top's run ended FAIL on a pending row written before the grid
                   revision. With that row removed the verdict is OPEN, on the bench's
                   mutant score (25 of 30 caught, 26 needed), the partition's open record
                   and the top's record. The partition is OPEN on its record only.
================== ===========================================================================
