==============================================
R25 Compact top: a lower spine band
==============================================

Release 2.0 of run R24 has the lowest partition that closed, 107.19 um, and
a spine band of 19.44 um at 3.94:1, which leaves the die at 215,240 um2
(floorplan note of release 2.0, section 2). The band was lowered from
24.84 um by what its busiest layer could carry, and it was not laid out
lower. This run laid out the top on lower bands, each candidate in a clone
of main with the committed partition's layout and the top's synthesized
netlist copied into its build folder and the settings of
``flow/compact/classifier.tcl`` changed as listed::

   make compact_classifier_routed THREADS=8

The partition and the top's synthesis were not run again, and their
content stamps showed them unchanged.

1 Candidates
============

The results are listed in the following table. Timing is the flow's own:
the worst setup slack at SS after the global route's repair and at the
final stage.

=============================== ================ ============ ============== ========== ===========
Candidate                       Die              Floorplan    Global route   Setup on   Final
                                                                             routes
=============================== ================ ============ ============== ========== ===========
release 2.0 of R24, 19.44 um    920.538 x        placed       no overflow,   0.0        -1.1
at 3.94:1                       233.820,                      124%, 3.4%
                                215,240 um2
16.2 um at 3.925:1, grid as     904.122 x        placed       no overflow,   -34.2      not run
release 1.0                     230.580,                      121%, 4.0%
                                208,472 um2
16.2 um at 3.925:1, a pair      904.122 x        placed       no overflow,   -68.2      +42.0, none
over each row's middle, chosen  230.580                       121%, 3.8%                over
13.5 um at 3.925:1              \-               99 slots     \-             \-         \-
                                                 for 107 pins
10.8 um at 3.925:1              \-               stopped      \-             \-         \-
                                                 as above
=============================== ================ ============ ============== ========== ===========

The global route columns give the router's fullest spot and the share of
the die over what detailed routing can fill. At 13.5 um the pin placer
stopped on the west pins, which stand on M4 along the band less 2 um at
each end::

   [WARNING PPL-0110] Constraint has 107 pins, but only 99 available slots.
   [ERROR PPL-0111] 1 constraint(s) does not have available slots for the pins.

So the band holds the APB and scan pins down to about 15 um, and bands
between 13.5 and 16.2 um were not laid out. At 16.2 um the links' two
strips of 5.4 um each keep their height, and 5.4 um stay between them
for repeaters, scan and the clock trunk (8.64 um at 19.44 um).

The first candidate at 16.2 um kept release 1.0's M6 grid. The release 2.0
grid of R24 moves the regular pairs across the north row's middle and adds
one pair across the south row's middle, and at 16.2 um that pair would stand
0.81 um from a regular one, so the power grid script stops
(``FLOW FAILED: power grid: an M6 pair at 53.595 um would stand 0.810 um
from a regular pair``). The grid's setting 2 (commit ``b39cdc3``) gives
each row a pair of its own and moves the regular pairs to the offset that
leaves both the most room, 2.3 um here. The second candidate at 16.2 um has
that grid.

2 The chosen candidate
======================

The second candidate at 16.2 um met timing at its final stage (setup
+42.0 ps at SS, hold +15.4 ps at FF on the flow's extraction, no pin over a
limit, 0 router violations), and a run of sign-off's checks on it (``signoff
run signoff/classifier_compact.toml --only
ir,slack,placement,routing,power,electrical,clocks --record`` in its own
output folder) gave::

   PASS  placement    4 of 4 items passed, 78 s
   PASS  electrical   13 of 13 items passed, 242 s
   PASS  slack        45 of 45 items passed, 243 s
   PASS  clocks       16 of 16 items passed, 770 s
   PASS  routing      6 of 6 items passed, 1073 s

Sign-off's setup is +37.4 ps at SS (R24: +2.0 ps) and its hold in
``func`` at FF +15.2 ps (R24: +12.8 ps). Its smallest hold-type margin is
now the removal of ``rst_n`` at ``u_core_reset.catch_n`` in ``shift`` at
FF, +8.7 ps, behind the four removal delay cells that the flow keeps there
(R24: +71.8 ps on the same check); the change was not traced. The standard-cell area is
7,167.9 um2 and the wire 973,891 um. The ``power`` and ``ir`` checks of that
run stopped on the partition's sign-off report, which the candidate's
folder did not hold; with it, ``power`` passed (594.4 mW), and ``ir``
stopped on the power sources of the configuration, whose bumps were those
of the 920.538 um die (``power.sources: ['M9', 911.44, 8.614] lies on no
wire of VDD``). The sources were then written again from the candidate's
layout (``make compact_classifier_power_sources``), which rebuilt the
layout from the floorplan on, byte for byte. The drop of this layout is
judged by the release run R26.

The floorplan check passed at the placed stage (plain channels 11.718 um,
logic column 235.414 um wide, 1,684 link and APB registers in the spine
regions and none outside, scan chains 4 to 7 of 2,356 flops each). ``make
compact_classifier_region_usage`` read the band's layers on the routed
layout as in the following table, beside R24's.

========================== ============ ============ ============ ============
Spine band part            M4, 16.2 um  M6, 16.2 um  M4, R24      M6, R24
========================== ============ ============ ============ ============
over the west banks        57.9%        56.5%        51.2%        52.2%
over the centre block      19.3%        54.0%        17.2%        48.9%
over the east banks        47.1%        52.0%        41.3%        46.8%
========================== ============ ============ ============ ============

Against R24 the layout placed 45,732 standard cells (43,124), with 8,418
setup repair buffers (7,731), 6,188 hold buffers (4,810), 1,867 slew and
wire repair buffers (1,693), 835 clock tree buffers (867) and 728 budget
delay cells (415), from ``make compact_classifier_cell_breakdown``.

The settings of this candidate are those of commit ``7a75199``. The
routed layout is shown in R26, which built it again.
