==============================================
R23 Release 2.0 layouts and sign-off
==============================================

This run built both release 2.0 levels from the committed settings of
commit ``45566c0`` in ``build/compact/`` and ran sign-off at each::

   make compact_bloom_bank_views_final
   make compact_classifier_routed THREADS=6
   signoff run signoff/bloom_bank_compact.toml -j 4 --record
   signoff run signoff/classifier_compact.toml -j 8 --record
   make check_all_compact THREADS=4
   make handoff THREADS=3

The partition came out byte for byte as its candidate of R22 (``final.def``
SHA-256 ``19d2d9999865...``), and the top, built twice, byte for byte both
times (``06ad543422b1...``). ``make releases`` on the same flow rebuilt release 1.0's top as
``a4dcbba7d82c...`` and release 1.1's as ``4281fad6b6b2...``, those of R16
and R20, and the partition as ``321e62130582...``.

1 Verdicts
==========

The partition ended SIGNOFF PASS (28 passed, ``record`` written). The top
ended SIGNOFF FAIL with 27 passed and two failed, as these lines of its
report give::

   FAIL  ir           0 of 2 items passed, 2347 s
           fail drop/VDD: 2.752 % (at most 2.4), 19.3 mV at u_bank7 (47.472, 53.588)
           fail drop/VSS: 2.7227 % (at most 2.4), 19.1 mV at u_bank7 (47.28, 53.602)
   FAIL  goals        3 of 4 items passed, 0 s
           fail die_area_um2: 2.1524e+05 (at most 1.931e+05)

Both stand on ``signoff/pending``. The die goal is the outline of R22. The
drop lies inside the south-west partition, as in release 1.0, but 0.75
points higher. Bumps at a pitch of 26 um (35 by 9, as many as release 1.0)
read 2.78% on VDD and 2.67% on VSS in a run of ``ir`` alone, so the bumps'
spacing does not set it. The end partitions are 3.24 um lower and 2.86 um
wider than release 1.0's and draw the same 58 mW under the straps that the
top keeps from release 1.0. The cause of the higher drop was not traced, and
a denser grid over the bank columns was not tried.

2 Figures
=========

The main figures are listed in the following table beside release 1.1's
(R20) and release 1.0's (R16). Timing is sign-off's in ``func``, setup at SS
and hold at FF.

=================================== ================== ================== ==================
Figure                              Release 2.0 (R23)  Release 1.1 (R20)  Release 1.0 (R16)
=================================== ================== ================== ==================
die                                 920.538 x 233.820  982.476 x 245.700  982.476 x 245.700
                                    (215,240 um2)
partition                           96.714 x 107.190   93.852 x 110.430   93.852 x 110.430
partition setup, hold               +5.5, +14.3 ps     +16.7, +14.6 ps    +16.7, +14.6 ps
top setup, hold                     +51.5, +14.2 ps    +41.3, +14.4 ps    +40.1, +13.1 ps
top standard-cell area              6,855.5 um2        7,197.2 um2        6,981 um2
top placed cells                    42,268             46,091             44,679
setup repair buffers                7,497              8,667              8,380
rebuilt logic                       6,629              4,639              4,639
hold buffers                        3,319              5,796              5,746
slew and wire repair buffers        1,775              2,269              2,147
clock tree buffers                  898                801                801
budget delay cells                  788                756                756
power                               593.4 mW           593.3 mW           592.8 mW
static drop, VDD and VSS            2.75%, 2.72%       2.00%, 2.02%       2.00%, 2.02%
partition drop                      0.24%              0.16%              0.16%
flat timing, setup at SS            +49.4 ps           +43.1 ps           +46.5 ps
flat hold at FF, func and shift     +14.1, +14.1 ps    +14.0, +1.9 ps     +13.0, +1.4 ps
port budgets, worst pin             +8.2 ps at         +6.9 ps at         +6.4 ps at
                                    ``u_bank3/``       ``u_bank3/``       ``u_bank3/``
                                    ``probe_data[33]`` ``probe_data[35]`` ``probe_data[35]``
top chains 4 to 7                   2,356 each         2,291 to 2,417     2,289 each
mutants caught                      27 of 30           27 of 30           27 of 30
=================================== ================== ================== ==================

The counts come from ``make compact_classifier_cell_breakdown`` and, for
release 1.1, from ``scripts/region_usage.py`` on R20's layout, without the 9
SRAM clock buffers and 4 removal delays of each. The top synthesizes 26,658
cells from the release 1.1 RTL, which release 1.1 laid into release 1.0's
layout as an ECO. On the shorter die, 2,477 fewer hold buffers and 1,664
fewer setup and slew buffers were placed. Three counts rose. Rebuilt logic
rose by 1,990 cells, where setup repair rebuilt the counters' cones with the
rest of the top, which release 1.1's ECO added as synthesized. Clock buffers
rose by 97, with the counters' 268 flops sinks of the tree from the start.
The budget ECO delayed 788 pins, 32 more than release 1.0, after the worst
early margin before it read -11.9 ps on the first compact top against
-8.5 ps in release 1.0. None of these was traced further.

The flat hold in shift mode at FF is +14.1 ps, set by ``apb_pwdata[20]``
into ``u_apb.apb_req_wdata[20]``, an APB input whose hold repair keeps the
10 ps of uncertainty and the repair margin. In release 1.1 it was +1.9 ps on
a scan hop of the ECO's new flops, which release 2.0 stitches with the rest
by the scan stage.

The partitions' reset buffer now stands at the middle of the spine, and the
``rst_n`` late margin at the partitions is at least 159.2 ps (u_bank3,
func SS), against 26.9 ps on the first compact top and 130.5 ps in release
1.0 (design review, section 4, F4).

3 Own checks and hand-off
=========================

``make check_all_compact`` passed: scan through all 13 chains with 0 bits
wrong, no unknown control output after reset at either level, probe latency
8 cycles at all eight banks on the flat netlist, SLVT 0% at both levels,
flat timing in both modes at SS and FF, the floorplan checks (partition 52.2%
full, plain channels 11.718 um, outline 3.937:1, no fault), 0 of 13,056
budget bounds missed, and the counter proof. ``make handoff`` wrote the 23
views into ``build/compact/handoff/``, and the hand-off check passed them
(320 clock arcs at the partition, 448 at the top, in corner order).

The routed top is shown below at one pixel a micron.

.. image:: images/r23_classifier_compact_routed.png
   :alt: routed release 2.0 top

4 Not run or not checked
========================

Sign-off ran without ``--release``, and the release run from a fresh clone
was not made. The top fails two checks, so it is not signed off. DRC ran on
447 of the top's 2,232 windows and 36 of the partition's 110. The
partition's setup margin at sign-off is +5.5 ps, and R22 showed results at
this height to move with small changes, so the partition is kept to four
threads.
