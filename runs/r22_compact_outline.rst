==============================================
R22 Compact outline: partition heights
==============================================

Release 2.0 asks for a die 20% below release 1.0's, which needs a partition
of at most 97.4 um with the spine band kept (floorplan note, release 2.0,
section 2). This run laid out the partition on 27 outlines and settings,
each through its whole flow on four threads in a build folder of its own,
with the settings of ``flow/compact/`` changed as the table gives::

   FLOW_DERIVATIVE=CANDIDATE make BUILD=CANDIDATE/build bloom_bank_final THREADS=4

and the top on the first outline of 97.2 um to judge the trie strips, the
placement and the spine band. The flow was that of commits ``9315e52`` to
``217a2f1``, and the partition outline was then set to the lowest that
closed, 96.714 by 107.190 um.

1 Partition
===========

The candidates gave the results of the following table. A candidate closed
when its global route left no overflow and its final stage no pin over a
slew, load or fanout limit. Timing is the worst setup slack at SS on the
global routes after their repair and on the final stage's extraction.

===================================== ========== ============== ========== =====================
Candidate                             Global     Fullest spot,  Setup on   Final
                                      route      share          routes
===================================== ========== ============== ========== =====================
release 1.0, 110.43 um (R16)          closed     133%, 10.1%    +19.2      +26.5
97.2 um                               closed     133%, 5.0%     -22.5      -134.1, 104 over
97.2 um, repair margin 45% on routes  closed     133%, 5.0%     -56.9      not finished
97.2 um, repair margin 60% on routes  closed     \-             -90.6      not finished,
                                                                           54.1% full
97.2 um, ECO slew margin 10%          closed     133%, 5.0%     -22.5      -136.3
97.2 um, incremental route that       closed     133%, 5.0%     -22.5      not finished,
accepts overflow                                                           neighbours moved
97.2 um, stacks abutted               overflow   137%, 5.6%     \-         \-
97.2 um, stacks abutted, north band   overflow   138%, 6.3%     \-         \-
4.05 um
97.2 um, counter channel 12.96 um     overflow   170%, 10.4%    \-         \-
97.2 um, counter channel 12.96 um,    overflow   165%, 10.6%    \-         \-
north band 1.35 um
97.2 um, index SRAM MY, 12 um         overflow   193%, 14.3%    \-         \-
channel east of it
97.2 um, placement density 0.65       overflow   144%, 6.7%     \-         \-
94.5 um                               overflow   143%, 6.3%     \-         \-
98.82 um                              closed     135%, 6.4%     -74.7      -196.7
98.82 um, stacks abutted              overflow   136%, 6.0%     \-         \-
99.9 um                               closed     133%, 7.3%     -347.9     not run
99.9 um, stacks abutted               overflow   132%, 7.4%     \-         \-
100.71 um                             closed     133%, 7.4%     -40.7      -137.4, 29 over
100.71 um, index SRAM MY, 10 um       overflow   186%, 21.7%    \-         \-
channel east of it
102.33 um, stacks abutted, three      overflow   140 to 153%    \-         \-
splits of the width
103.95 to 106.11 um, stacks abutted   overflow   133 to 137%    \-         \-
105.03 um                             overflow   147%, 10.2%    \-         \-
106.11 um                             closed     134%, 10.6%    -197.1     not run
106.11 um, M2 and M4 reserve 10%      overflow   132%, 9.8%     \-         \-
**107.19 um**                         closed     134%, 11.5%    -170.7     **+10.2, none over**
108.27 um                             closed     135%, 10.0%    -22.1      +6.7, 1 over
===================================== ========== ============== ========== =====================

The router names the limit in each overflowing run, as in these lines of
the first and the last of them::

   GRT-1285 560 nets must cross the edge of the area from (0.0, 0.0) to
            (61.0, 97.2) um, but at these settings the router counts 371
            tracks across it
   GRT-1285 612 nets must cross the edge of the area from (0.0, 0.0) to
            (44.5, 106.1) um, but at these settings the router counts 571
            tracks across it

The edge is the east side of rule 0 or of counter 1. Every wire between the
counter channel and the verify channel crosses both columns in the bands
above and below the SRAMs, on M2 and M4 only, and the partition of 97.2 um
has 10 um of bands to release 1.0's 23.2 um. Its detailed route left 45 nets
over 150 um and 59 pins over their slew limit at the fill stage, and the
routed layout's repair, which buffered 44 nets, moved their neighbours
further (net ``_05110_``, 14.3 fF at the fill stage, 53.8 fF at the final).
The ECO stage reported +20.5 ps and no limit violation, since it times its
edits before their route, and the final stage read -134.1 ps. The final
stage now stops on such a layout (commit ``217a2f1``), as it did for the
100.71 um and 108.27 um candidates.

The routed partitions of 97.2 um (with the ECO slew margin of 10%) and
107.19 um are shown below, north up, pins on the south edge. In the first,
the counter channel (second from the west) and the bands under counter 1 and
rule 0 are full.

.. image:: images/r22_bloom_bank_97.png
   :width: 360
   :alt: routed partition of 97.2 um

.. image:: images/r22_bloom_bank_107.png
   :width: 360
   :alt: routed partition of 107.19 um

The partition of 107.19 um was then built in ``build/compact/bloom_bank``
from the committed settings and came out byte for byte as its candidate
(``final.def`` SHA-256 ``19d2d9999865...``). Sign-off of that layout passed
28 checks and failed only ``record``, which had no row for it yet: setup
+5.5 ps at SS, die 10,367 um2, power 57.99 mW.

2 Top on the first outline
==========================

The top was laid out on the 97.2 um partition's views, 876.042 by
219.240 um (192,063 um2), with the trie strips of the floorplan note's
section 4.1. The stages gave the figures of the following table.

==================================== ============ ============ ======================================
Step                                 Setup (ps)   Hold (ps)    Note
==================================== ============ ============ ======================================
placement, first                     -473.1       \-           read multiplexers inside ``u_bank5``
placement, overflow 0.05             -180.5       \-           still 457 cells inside partitions
placement, cells pulled to the spine +21.1        \-           0 cells inside partitions
clock tree                           -433.6       \-           chain 7 lost in the scan order, mended
tree repair                          +6.4         \-
global route, repaired               +39.4        \-           no overflow
final, after the budget ECO          +42.4        +13.7        558 budget delay cells, 0 violations
==================================== ============ ============ ======================================

Global placement had left 362 cells inside the partitions, whose bins count
only at the target density, and the control engine's read multiplexers of
the east links among them, which legal placement then carried 70 um out to
the rows beside the trie strips. Placement with half the usual overflow
left as many, and placing again from there put them back. The cells that
global placement leaves inside a partition now go to the partition's spine
edge before legal placement (``pull_cells_to_spine``). The first clock tree
stage stopped on chain 7, because repair had used a ``CKINVDCx20`` as a
repeater on the chain and the scan order by leaf walked only through cells
named ``INV``. The pin channels of 16 um left rows of 14 um, which the
floorplan removed, so they became 18 um. The first compact top is shown in
the review of the floorplan (design review, section 4), whose figures came
from its layouts.

3 Not run or not checked
========================

The candidates ran only the flow's own timing and limits. Sign-off ran on
the 107.19 um partition alone. The 99.9 um and 106.11 um candidates were
stopped after their global routes, and the candidates whose global route
overflowed did not reach their detailed route. Each candidate ran once, on
four threads, and the results at one height were seen to change with small
changes of the settings, so the table shows where the partition closes, not
a margin.
