=====================================================
Header-rule stage: release 2.0 compact floorplan
=====================================================

1 Design
========

Release 2.0 is release 1.1's function on a smaller outline. The strip of
release 1.0 is larger than its content: its height is two partitions of
110.430 um and the spine band, its width four times that, and the top's own
cells (7,197 um2 in release 1.1) fill 3% of the die. A partition of the same
area that is lower and wider gives a lower strip, and a lower strip at 4:1 is
also a shorter one. Release 2.0 therefore keeps the partition's area, its six
SRAMs and its pins on the spine edge and changes its proportions, and the top
keeps its columns, its trie strips and its spine band, with the trie strips
narrowed to what release 1.1 used of them.

The target of 193,100 um2, 20% below release 1.0, needs a partition of at
most 97.4 um. The partition did not close below 107.19 um, because every
wire between its two halves crosses its SRAM columns in the bands above and
below them (section 3). Release 2.0 therefore has the partition of 96.714 by
107.190 um, the lowest that closed, and the top gives up 8.64 um of its
spine band and the 2% of the outline's ratio, for a die of 904.122 by
230.580 um (208,472 um2), 13.6% below release 1.0. The release run R24 had
a band of 19.44 um at 3.94:1 (215,240 um2, 10.8% below), and run R25 then
laid the top out on lower bands (section 5).

Both levels run the stages of release 1.0 (the floorplan note of release 1.0,
section 7) with the settings that differ in ``flow/compact/``, which each
level's settings read last when ``FLOW_DERIVATIVE`` names that folder
(``flow/compact.mk``). Their build folders lie under ``build/compact/``.
Lengths are in um.

2 Outline
=========

The die is :math:`H = 2 h_b + h_s` high and :math:`W = r H` wide, with
:math:`r` the ratio of 4:1 within 2%, so its area is :math:`r H^2`. The
target of 193,100 um2 gives

.. math::

   H \le \sqrt{193100 / r}, \qquad h_b \le (H - h_s) / 2

which is 219.71 um at 4:1 and 221.94 um at 3.92:1. With the spine band of
24.84 um kept, the partition may be 97.44 um high. Heights are whole rows of
0.270 um. The partition keeps 10,364 um2, as its utilization of 52% of the
area that the SRAMs leave requires, so its width is 10,364 / :math:`h_b`,
rounded to the site of 0.054 um. The heights that were laid out are listed
in the following table, each with the die it gives with the spine band and
ratio of release 1.0 and with those of release 2.0.

========== ========= ========= ============ ================== ==================
Partition  Width     Bands     Horizontal   Die, 24.84 um      Die, 19.44 um
height                         tracks       spine at 4:1       spine at 3.94:1
========== ========= ========= ============ ================== ==================
110.430    93.852    23.19     1,127        241,394 (release   \-
                                            1.0)
97.200     106.650   9.96      484          192,063            \-
98.820     104.868   11.58     563          \-                 192,190 (21.6 um
                                                               spine)
100.710    102.924   13.47     655          \-                 192,190
102.330    101.304   16.17     786          \-                 192,190 (16.2 um
                                                               spine)
106.110    97.686    18.87     917          \-                 \-
107.190    96.714    19.95     970          228,910            215,240 (release
                                                               2.0, 3.937:1)
========== ========= ========= ============ ================== ==================

The bands are the rows above and below the SRAM columns, the horizontal
tracks their M2 and M4 tracks at 48.6 a um, and the areas are um2. The
102.33 um row has the stacked SRAMs abutted. The last row is the partition
of release 2.0, and its die in the last column that of run R24. With the
spine band of 16.2 um at 3.921:1 that release 2.0 has (section 5), the same
partition gives 904.122 by 230.580 um, 208,472 um2.

3 Partition
===========

3.1 Arrangement
---------------

The six SRAMs keep release 1.0's arrangement in four columns of 16.72 um:
counter 0 under counter 2, the counter channel of 8.64 um, counter 1 under
the index SRAM, rule 0, the verify channel and rule 1, all tops on one line
2.97 um below the core's north edge. A stacked pair is 85.08 um high and a
rule SRAM 84 um, so every column takes at least 85 um of the height, and the
bands take what is left, :math:`h_b - 87.24` um. No other arrangement fits
these widths. Four 42 um SRAMs side by side and the two rule SRAMs need six
columns, 100.3 um of about 104 um of core, which leaves no pin channel. A
channel is bounded by two columns of at most two SRAMs each, and the two
rule SRAMs, 84 um high, fill the verify channel's two sides, so the counters
and the index SRAM face the counter channel and two columns always stand
between the channels. The SRAMs can only stand R0 or MY, which keep their
M4 pins on their tracks.

The SRAMs block M1 to M4 and the partition routes on M1 to M5, of which only
M2 and M4 run horizontally, so every wire from one channel to the other
crosses the two columns in the bands. The router counted 560 to 656 nets
across the east edge of rule 0 in the candidates of section 3.3, and release
1.0's routed layout has 650 nets across the middle of rule 0, on 1,127
tracks. The bands therefore set the partition's height.

3.2 Pins
--------

The pins stay on the south edge in their four groups, each allowed over a
range in proportion to the narrower edge. The pin placer packs each group at
0.192 um within its range, as the following table gives from the LEFs.

========== ======= ========================== ==========================
Group      Pins    Release 1.0, allowed,      Release 2.0, allowed,
                   placed                     placed
========== ======= ========================== ==========================
probe      85      1.5 to 40.0, 23.9 to 40.0  1.5 to 41.2, 25.0 to 41.1
clock      12      40.5 to 46.0, 40.6 to 42.7 41.7 to 47.4, 41.7 to 43.8
control    80      46.5 to 70.0, 54.0 to 69.2 47.9 to 72.1, 52.9 to 68.0
hit        34      70.5 to 88.5, 70.7 to 77.0 72.6 to 91.2, 73.2 to 79.5
========== ======= ========================== ==========================

3.3 Candidates
--------------

Three different attempts were made at the target's outline, and then the
height was raised until the partition closed, each candidate through the
partition's whole flow on four threads (run R22). A candidate closed when
its global route left no overflow and its final stage no pin over a slew,
load or fanout limit (F2 of the design review, section 4), with setup and
hold met on the flow's extraction. Attempt 1 keeps release 1.0's arrangement
at 97.2 um with the spine band kept, attempt 2 gives the bands more room in
the same outline, and attempt 3 pays for a taller partition with the spine
band and the outline's ratio. The results are listed in the following
table, with the router's fullest spot and the share of the die over what
detailed routing can fill, and the worst setup slack at SS on the global
routes and on the final extraction.

.. table::

   ===================================== ========== ============== ========== =====================
   Candidate                             Global     Fullest spot,  Setup on   Final
                                         route      share          routes
   ===================================== ========== ============== ========== =====================
   release 1.0, 110.43 um                closed     133%, 10.1%    +19.2      +26.5, none over
   **Attempt 1**, release 1.0's layout
   97.2 um                               closed     133%, 5.0%     -22.5      -134.1, 104 over
   97.2 um, repair margin 45%            closed     133%, 5.0%     -56.9      not closed
   on the routes
   97.2 um, ECO slew margin 10%          closed     133%, 5.0%     -22.5      -136.3
   94.5 um                               overflow   143%, 6.3%     \-         \-
   **Attempt 2**, more band
   stacks abutted                        overflow   137%, 5.6%     \-         \-
   stacks abutted, north band 4.05 um    overflow   138%, 6.3%     \-         \-
   counter channel 12.96 um              overflow   170%, 10.4%    \-         \-
   counter channel 12.96 um, north       overflow   165%, 10.6%    \-         \-
   band 1.35 um
   index SRAM turned to a channel of     overflow   193%, 14.3%    \-         \-
   its own, 12 um
   placement density 0.65                overflow   144%, 6.7%     \-         \-
   **Attempt 3**, a taller partition
   98.82 um (spine band 21.6 um)         closed     135%, 6.4%     -74.7      -196.7
   99.9 um (19.44 um)                    closed     133%, 7.3%     -347.9     not run
   100.71 um (19.44 um, 3.94:1)          closed     133%, 7.4%     -40.7      -137.4, 29 over
   102.33 um (16.2 um), three channel    overflow   140 to 153%,   \-         \-
   splits, stacks abutted                           9.1 to 9.8%
   **The lowest that closes**
   103.95 to 106.11 um, stacks abutted   overflow   133 to 137%    \-         \-
   105.03 um                             overflow   147%, 10.2%    \-         \-
   106.11 um                             closed     134%, 10.6%    -197.1     not run
   106.11 um, M2 and M4 reserve 10%      overflow   132%, 9.8%     \-         \-
   **107.19 um**                         closed     134%, 11.5%    -170.7     **+10.2, none over**
   108.27 um                             closed     135%, 10.0%    -22.1      +6.7, 1 over
   ===================================== ========== ============== ========== =====================

The first attempt routed, but its detailed route already left 45 nets over
150 um (8 in release 1.0) and 59 pins over their slew limit at the fill
stage, because the bands were full under the index and rule 0 columns. The
routed layout's repair buffered 44 nets, and its incremental route moved
their neighbours onto longer paths (net ``_05110_`` from 74.7 to 261.9 um),
so the final extraction read 104 pins over their limits. Larger repair
margins only added cells to the same bands. The second attempt kept the
outline and moved height or width between the bands and channels. Each
variant relieved one spot and filled another (the north band over rule 0
once the counter channel widened, the counter channel once the south band
grew), and none closed its global route. Turning the index SRAM to face a
channel east of its column, so that the verify engine's 55 wires to it would
cross one column in place of two, drew more wires into the north band. The
third attempt bought band height with the spine band and the ratio's
tolerance, which the top can afford (section 5), up to 102.33 um within the
target, and still left pins over their limits or overflow. The router's
count of nets across rule 0 grew with the band, from 560 at 97.2 um to 612
at 106.11 um, so each added um of band bought less than its tracks.

From 103.95 um on, the candidates with abutted stacks all overflowed, while
those with the stack gap of 1.08 um routed in all but one case, so release
2.0 keeps the gap. The lowest candidate that closed is 107.19 um, and
sign-off passes it (section 8). The one above it, 108.27 um, missed by one
pin, so the result at this height is close to the edge of what routes, and
its layout is kept to the four threads on which it was made
(``flow/compact.mk``), so that a rebuild repeats it.

4 Centre block
==============

4.1 Trie strips
---------------

``scripts/region_usage.py`` (``make classifier_region_usage``) measures the
cells and the routed wires of a top layout in each region of its floorplan.
On the release 1.1 layout of run R20
(``REGION_DEF=build/classifier_stats/final.def``) it gave the figures of the following table for the trie strips. A layer's
use is its wire length over the track length of the region along its
direction.

=========================== ====== ======= ============== ====== ====== ====== ======
Region                      Width  Cells   Cell area      M4     M5     M6     M7
=========================== ====== ======= ============== ====== ====== ====== ======
pin channel, levels 2-3     29.78  788     76.8 (1.5%)    8.2%   6.9%   17.6%  6.5%
pin channel, levels 0-1     30.21  1,796   228.9 (4.5%)   9.2%   12.9%  19.3%  8.9%
gap between the pairs       9.91   0       0              2.5%   1.7%   28.1%  2.5%
keep-out beside the bank    11.99  561     51.1 (1.7%)    5.3%   4.8%   10.5%  4.4%
columns
=========================== ====== ======= ============== ====== ====== ====== ======

The wires that run along a channel are the vertical ones (M3, M5 and M7), and
the horizontal ones only cross it. The fullest vertical layer of a pin
channel is M5 at 12.9%, so a channel of 18 um carries it at 22%, and its rows
of 16 um hold the level logic (229 um2) at 9%. A channel of 16 um would leave
rows of exactly 14 um, the shortest that a tap serves, and the floorplan
removed them on the first compact floorplan, so that the level logic went
above and below the strips. The gap holds no cell and carries only wires that
cross it, so 4 um is kept for the SRAMs' keep-outs. The keep-out beside the
bank columns is a routing channel where the request buses turn into the spine
band, and its busiest layer, M6 at 10.5%, carries the same wires at 8 um. The
widths are set as in the following table, and the placed ones differ by the
snapping of the macro origins to 0.432 um.

===================== ============ ============ =============
Item                  Release 1.0  Release 2.0  Placed (R22)
===================== ============ ============ =============
pin channel           30           18           18.118
gap between pairs     10           4            3.862
keep-out              12           8            7.830, 7.750
trie strip            151.32       121.32       121.42
===================== ============ ============ =============

4.2 Logic column
----------------

The logic column takes what the ratio leaves, 235.41 um (x = 334.394 to
569.808; 251.40 um in run R24). In release 1.1
it held 5,370 um2 of the top's 7,197 um2 of cells over 63,042 um2 (8.5%),
with its busiest layers M4 and M6 at 10.9% and 10.8%. Its rows run the whole
die height, but for the hit store. The trie SRAMs are centred on the height.
The hit store keeps its place at the south end of the column, 8.64 um above
the south edge and under the result pins.

5 Spine band
============

In release 1.1 the spine band was the busiest part of the die: M4 at 41.3%
and M6 at 42.9% over the west bank columns, and M6 at 50.2% over the centre
block. A first compact top with the band kept at 24.84 um read M6 over the
centre block at 49.6%. The band carries the request buses and the links'
registers over the whole length, on three horizontal layers (M2, M4 and M6)
to the partition's two, so once the partition's height was set by its bands,
the top's band gave up height. The release run R24 had 19.44 um, with the
links' strips of 5.4 um at each edge and 8.64 um between them for
repeaters, scan and the clock trunk, and its routed band used M4 at 51.2%
and M6 at 52.2% over the west banks and M6 at 48.9% over the centre block
(``make compact_classifier_region_usage``).

Run R25 then laid the top out on lower bands. The west pins, 107 APB and
scan pins on M4 along the band less 2 um at each end, set the lowest: at
13.5 um the pin placer found 99 slots for them, and bands between 13.5 and
16.2 um were not laid out. At 16.2 um the links' strips keep their 5.4 um
and 5.4 um stay between them. That top closed with setup +42.0 ps at SS on
the flow's extraction and +37.4 ps at sign-off, against +2.0 ps at 19.44 um,
and its band used M4 at 57.9% and M6 at 56.5% over the west banks and M6 at
54.0% over the centre block, with no overflow at global route. Release 2.0
has that band, at the ratio of 3.925 that the width snaps to 3.921:1.

6 Pins
======

The header pins (122 ``hdr_*`` pins and ``rst_n``) and the result pins (67) stay on the
logic column less 2 um at each side, on M5, and the west pins on the spine
band less 2 um, on M4. ``clk`` enters at the middle of the logic column. The
placed ranges are given in the integration datasheet, section 13.

7 Power grid and static drop
============================

The grid is release 1.0's (section 5 of its note), with the bump pitch of
28 um, so the smaller die carries fewer bumps. The partitions keep their
58 mW on the same area, and an end partition covers 16 bump sites (12 in
release 1.0), while the centre block carries the same 130 mW of trie SRAMs,
hit store and top cells on about 64% of its former area, with 57% more
current a bump there. Release 2.0's die of 904.122 by 230.580 um carries 32
by 8 bump sites, 128 of each supply (integration datasheet, section 13).

The flow's estimate (``make classifier_ir``, section 5.3 of the release 1.0
note) compares grids on one die. On the placed layouts of release 1.0 and of
the first compact top it read 1.22% and 1.22% on VDD and 1.28% and 1.34% on
VSS, with the worst points beside the hit store in both. It models each
partition as one point, where sign-off found release 1.0's worst points
inside the end partitions, so its ratio does not carry release 1.0's
sign-off figures (2.00% and 2.02%) over to release 2.0, and the drop is
judged by sign-off's ``ir`` check on the release 2.0 top, which failed it
on the first compact top (section 8).

7.1 Straps across the partitions' middle
----------------------------------------

The current report of that sign-off run (run R23) shows where the drop
lies. Sign-off's solver feeds each partition's current into its M5 supply
pins, which span the partition's height, at their middle row, and each of
the 36 pins of a net then carries about 2.3 mA along M5, 0.12 um wide and
3.9 ohm a um, to the nearest M6 straps of the top. In ``u_bank7`` the M5
segments on both sides of that row carried 1.4 mA each and the rest of the
pins a few uA. The middle row of the south partitions lay 3.1 and 2.3 um
from the nearest M6 straps, and that of the north partitions 0.15 um
(VDD) and 0.52 um (VSS), so the south partitions read 19.3 mV on VDD against
9.8 mV in the north, with the same grid above them. The bumps and the M7 to
M9 mesh set the remaining 8 to 10 mV.

Release 2.0's top therefore places its M6 pairs by the partitions
(``grid_m6_bank_middles`` in ``flow/compact/classifier.tcl``): the power
grid script moves the regular pairs of 5.4 um to straddle the north row's
middle (offset 1.833 um in place of 1.5 um) and adds one pair across the
south row's middle, at 53.403 um (VSS) and 53.787 um (VDD), which stands
2.4 um or more from the regular pairs. Each middle row then lies 0.19 um
from a strap of each net. Release 1.0's middle rows lay 0.67 and 0.40 um
from a VDD strap, which is part of why it read 2.00% on the same grid. The
setting is off for releases 1.0 and 1.1, whose layouts come out byte for
byte as before at commit ``c0dc7df`` (runs R24 and R26). The script stops when such a pair would
stand closer than its own width and a micron to a regular pair.

That was the grid of run R24, with the spine band of 19.44 um. With the
band of 16.2 um the two rows' middles, at 53.595 um and 176.985 um, stand
22.85 pitches apart, so a pair across the south row's middle would stand
0.81 um from a regular pair, and the script stops (run R25). Release 2.0
therefore uses the setting's second form: each row gets a pair across its
middle (VSS at 53.403 and 176.793 um, VDD at 53.787 and 177.177 um), and
the regular pairs take the offset that leaves both the most room, 1.7 um
in 0.01 um steps, which puts the nearest regular pair 2.3 um from each.
``make compact_file FILE=classifier/power_grid_bad.pass``, a step of ``make
ci``, shows the script stopping on an M6 pitch of 5.484 um, which divides
the 123.39 um between the middles 22.5 times, so that no offset leaves
more than 1.37 um to both.

8 Results
=========

Both levels were built from the committed settings and signed off in run
R23. The partition ended SIGNOFF PASS with setup +5.5 ps at SS and hold
+14.3 ps at FF. The top met timing (setup +51.5 ps, hold +14.2 ps), passed
27 checks and failed two, ``goals`` on the die area of section 2 and ``ir``,
with 2.75% on VDD and 2.72% on VSS inside ``u_bank7`` against the top's
share of 2.4%. Bumps 26 um apart read 2.78% and 2.67%, so the spacing of the
bumps does not set the drop, and the grid over the bank columns is the next
thing to change. Both failures stand on ``signoff/pending``, so release 2.0's
top is not signed off. The project's checks all passed on both levels, and
the run record gives the cell counts against release 1.1.

The top's M6 pairs were then moved across the partitions' middle rows
(section 7.1), and the release run R24 built both levels again from an
empty folder. The partition ended SIGNOFF PASS with ``--release`` as
before. The top met its static drop, 1.48% on VDD and 1.60% on VSS, and its
timing (setup +2.0 ps at SS, hold +12.8 ps at FF), passed 29 checks and
failed only ``goals`` on the die area of section 2, which stays on
``signoff/pending``; release 2.0's top is therefore not signed off.

Run R25 then lowered the spine band to 16.2 um (section 5) with the grid's
second form (section 7.1), and the release run R26 built both levels again
from an empty folder. The partition ended SIGNOFF PASS with ``--release``.
The top, 904.122 by 230.580 um (208,472 um2), met its static drop, 1.50% on the worse rail,
and its timing (setup +37.4 ps at SS, hold +15.2 ps at FF, removal +8.7 ps
in ``shift`` at FF), passed 29 checks and failed only ``goals`` on
the die area of section 2, which stays on ``signoff/pending``; release
2.0's top is therefore not signed off.

Run R27 laid the top out again on the same outline and grid, from the RTL
with the APB handshake mended and with the router's repair allowed more
area for period. The top met its static drop, 1.50% on VDD and 1.33% on VSS,
and its timing (setup +31.6 ps at SS, hold +14.8 ps at FF), and again
failed only ``goals``.

Run R28 laid the top out again on the same outline and grid, from the RTL
whose control engine leaves its release state without needing two
synchronized levels at one edge, with a third delay cell at each reset
synchronizer's clear pin. The top met its static drop, 1.50% on VDD and
1.33% on VSS, and its timing (setup +43.1 ps at SS, hold +13.8 ps and
removal +5.9 ps at FF), and again failed only ``goals``.
