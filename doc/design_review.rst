==================================
Header-rule stage: design review
==================================

1 Review of the plan
====================

The architecture plan was reviewed before any design work, against the
requirements only, in three independent reviews. Each finding is a failing
case that was worked through the plan. The plan was then fixed, and the
following table gives each finding with its fix and the check of run R16
(commit ``28fb04b``) that covers it, with the figure of that run where there
is one. ``make model`` runs the reference model's 47 tests and is run in
continuous integration. The bench runs are those of sign-off's bench check in
run R16, which passed at both levels, and sign-off's gate-level check of the
same run repeats every top run (18 of 18) and every partition run (12 of
12).

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A rule with source 0.0.0.0/0 is hidden by a rule with source
       10.0.0.0/8 in the same length group. The root entry for 10.1.2.3
       carries only the /8 label, so the /0 rule is never probed.
     - high
     - The rule compiler copies each rule of a hidden prefix under every
       longer label of its group that covers it. Capacity is counted in rule
       entries, copies included.
     - ``make model`` (hidden prefixes and their copies),
       ``classifier_tb +test=basic`` in R16
   * - R2
     - A hashed bank choice spreads 4,096 rules over eight banks of 512 with
       a probability of about 1.5e-12, so a full rule set does not fit.
     - high
     - The bank is the sum mod 8 of the low three bits of the two label
       numbers, which the compiler assigns to balance the banks.
     - ``make model`` (a full balanced set, a rejected overfull set),
       ``classifier_tb +test=workload`` in R16, 3.524 cycles a packet
   * - R3
     - Twenty rules on one pair that every packet matches cost its bank about
       11 verify cycles a packet. Its credits run out, blocked lane heads stall
       every lane, and the stage runs at 11 cycles a packet.
     - high for such traffic
     - The verify cost and the largest bucket for the sustained rate (3 rows)
       are specified, and the compiler reports larger buckets.
     - ``classifier_tb +test=workload`` in R16, 3.524 cycles a packet,
       ``bloom_bank_tb +test=verify`` and ``+test=workload`` in R16 (verify
       cost of queued probes, 1 probe a cycle a bank)
   * - R4
     - The hit store takes one rule ID a cycle, so packets with 6 to 10
       matches run at 6 to 10 cycles a packet.
     - medium
     - A hit record carries the up to two matches of one row and is written
       as one masked write. The rate condition is specified.
     - ``classifier_tb +test=matches`` in R16, 20.654 cycles a packet,
       ``bloom_bank_tb +test=verify`` in R16
   * - R5
     - Hashed probes fall two to a bank in only 0.03% of label sets, and 31%
       of sets put five or more in one bank, which holds a repeated flow at
       five cycles a packet.
     - medium
     - The peak rate is specified for label sets that the numbering spreads
       two to a bank, with a bound of m cycles for m probes in the busiest
       bank.
     - ``classifier_tb +test=peak`` in R16, 2.000 cycles a packet,
       ``classifier_tb +test=workload`` in R16, 3.524 cycles a packet
   * - R6
     - A core reset alone empties every table, and the stage then returns
       zero-match results without any error to software.
     - high
     - The stage stays disabled until software sets ``CTRL.ENABLE``, and the
       sticky ``STATUS.CORE_RESET`` records the reset.
     - ``classifier_tb +test=core_reset`` in R16
   * - R7
     - Beat 0 of a three-beat result is taken, the core resets, and the next
       packet's beat 0 is read as the old packet's beat 1.
     - high
     - Every beat carries its beat number, and a reset may end a packet
       without ``res_last``.
     - ``classifier_tb +test=core_reset`` in R16
   * - R8
     - With one 19-bit entry a word, a level holds 16 subtries, and 17 /24
       prefixes under 17 different /11 blocks do not fit.
     - high
     - Two 18-bit entries a word give 32 nodes of 128 entries a level, and the
       bank bits come from the label number.
     - ``make model`` (the subtrie limit of each level), 47 tests in
       continuous integration
   * - R9
     - A reset that arrives between edges lets ``hdr_ready`` complete a
       transfer at the edge that resets the logic behind it, and a register
       behind a closed clock gate is never reset (a credit counter left at
       zero deadlocks its bank).
     - medium
     - Every register has a synchronous reset and clock gate enables are
       forced on during reset. The plan's gating of ``hdr_ready`` and
       ``res_valid`` by the asynchronous reset was replaced as in S2.
     - ``make check_reset_x`` in R16 (both levels), sign-off ``gatesim`` in
       R16 (three random starts and all ones, 18 of 18 top and 12 of 12
       partition runs), ``classifier_tb +test=core_reset`` and
       ``+test=reset_edges`` in R16
   * - R10
     - Utilization was undefined. The six macros cover 45.5% of the
       partition, so 52% reads 64% to 69% with macros and 35% to 43%
       without, and 2,860 hold buffers in the partition and 2,790 at the top
       add 13% to 16% of cells.
     - medium
     - Utilization is cell area over the core less macro footprints, 52% when
       routed, and the partition is sized with scan, hold and clock tree
       growth. ``VQ_DEPTH`` is set against the placed count.
     - ``make check_channels`` in R16 (partition utilization 52.1% routed,
       11,473 placed cells with ``VQ_DEPTH`` 32)
   * - R11
     - The SRAM powers give about 2 W/mm2 over the die and 3 W/mm2 over the
       partitions, which means 2.4% to 4.9% of drop at the top against a
       share of 2.0%.
     - medium
     - The 3% is split as 0.6% in the partition and 2.4% at the top, with the
       bump pitch set from the power estimate.
     - sign-off ``ir`` in R16 (0.16% in the partition against 0.6%, 2.02%
       at the top against 2.4%)
   * - R12
     - At 1,024 crossproducts a bank the three-hash filter passes 1.08% of
       probes, and an unbalanced fullest bank 1.2% to 1.3%, above the 1% of
       the sustained target.
     - medium
     - None in the design, because the 1% is a property of the workload's
       traffic. The filter's rate at full balanced load is specified.
     - ``make model`` (rate at full balanced load),
       ``bloom_bank_tb +test=filter`` in R16
   * - R13
     - At one packet every 2 cycles with random banks the lanes saturate near
       4.9 probes a cycle and their backlog grows.
     - medium
     - As R5, with the lane depth sized for the peak run's bursts.
     - ``classifier_tb +test=peak`` in R16, 2.000 cycles a packet over
       1,832 results, every result checked

2 Second review of the plan
===========================

A second review of the plan found the cases in the following table. The fixes
are part of the specification and the interface description, and the last
column names the check that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Ten IDs that arrive as five two-ID records do not fit the hit store's
       one write a record, because the third record starts at slot 4 and
       spans both words of its tag.
     - high
     - A record that crosses the word boundary is split into two writes in
       successive cycles, one word each.
     - ``classifier_tb +test=matches`` in R16, 20.654 cycles a packet
   * - S2
     - The asynchronously asserted reset drove ``hdr_ready`` and
       ``res_valid`` between clock edges, into neighbours that were still
       running on ``clk``.
     - medium
     - The assertion of the core reset is synchronized to ``clk`` as well as
       its release, so both outputs change only on ``clk`` edges.
     - ``classifier_tb +test=core_reset`` and ``+test=reset_edges`` in R16,
       ``make check_reset_x`` in R16
   * - S3
     - A core reset during an APB access leaves ``req`` high, and the core
       leaves reset, sees it and executes the old command again. A short core
       reset also ends in the core before ``apb_port`` sees it, so the core
       can execute an access that ``apb_port`` then ends with
       ``apb_pslverr``, or clear the read data that ``apb_port`` is about to
       return. A core that waits for ``req`` low and for ``apb_port``'s view
       of the reset high at the same edge never completes an access whose
       ``req`` rises at the edge at which that view rises. When a second
       core reset falls within the first few ``pclk`` cycles after the
       first ends, the core counts the low of the first, which ``apb_port``
       is still leaving, as its own, and executes a write that ``apb_port``
       raised between the two and then ends with ``apb_pslverr``.
     - high
     - After a core reset the core takes no request until it has seen a
       copy of ``apb_port``'s reset catcher low and then high again, and
       after an access until it has seen ``req`` low at any edge since it
       took the access, so no rule needs two synchronized levels at one
       edge. ``apb_port`` catches even a short core reset and ends the
       access with ``apb_pslverr``. The core reset leaves the read data and
       error in place. Between two core reset pulses ``rst_n`` stays high
       for at least five rising ``pclk`` edges (interface description,
       section 6.1), so the copy has risen after the first reset before the
       second falls.
     - ``classifier_tb +test=core_reset`` in R27, ``+test=handshake`` in
       R28, ``+test=reset_spacing`` and ``make check_reset_spacing_bad`` in
       R29
   * - S4
     - After an APB reset, the core's acknowledge of the abandoned command
       can complete the next access with the old result, also before
       ``apb_port`` enters its own reset. That reset also cleared the request
       bus while the core still saw ``req``.
     - high
     - A command whose ``req`` falls is finished without ``ack``.
       ``apb_port`` completes an access only in its access phase and drops
       ``req`` when an access phase ends without completion. The request bus
       has no reset.
     - ``classifier_tb +test=apb_reset`` and ``+test=handshake`` in R27,
       ``make check_crossing`` in R27

3 Review of the release 1.1 change
==================================

The filter statistics change of release 1.1 (specification, section 10) was
reviewed on the patched RTL, bench and model by a review that had no part in
writing them. It tried the cases that are most likely to break the counters:
events at the top of the range, a write in the same cycle as eight events, a
core reset while counting, a passed probe whose done record comes after
records with IDs, an APB reset at many points of an access, and scan shift.
Its directed simulations ran on the patched copy and are not part of the
repository. It found the two cases in the following table. The last column
names the check that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The release 1.0 bench writes 0x20 in its ``basic`` case and expects
       ``apb_pslverr``, which release 1.1 answers with a write to
       ``PROBE_COUNT``. The bench then fails on the new RTL, and no test
       reads the counters at all.
     - high
     - The patched bench uses 0x2C, which stays unmapped, and checks the
       three counters against the reference model's counts of every case.
     - sign-off's bench check on the patched bench, every case
   * - E2
     - The specification gave at least 8 cycles between a filter result and
       its done record at the bank link register. The interface timing gives
       3 cycles for the result and 8 for the done record after the probe's
       input port register, so the lag is at least 5.
     - low
     - Section 10.2 states 5 cycles. No logic depends on the figure.
     - the specification, section 10.2

The cases in the following table held. Each was run in the review's
simulations, except where the table says it was read.

============================================ ===========================================================
Case                                         Outcome
============================================ ===========================================================
counters preloaded near 2^32 with eight      wrap modulo 2^32, 0xFFFFFFFE plus 8 gives 0x00000006
events a cycle
a write meeting up to eight events           150 writes, no count lost or doubled (section 10.3)
core reset mid-count, flags set              counters and flags 0, first read after the reset gives 0
APB reset at 40 offsets into an access       counters kept and still counting
done record after records with IDs           not counted as a false positive, exactly as section 10.1
records of one bank out of order             not possible ahead of the link register (read in the RTL)
scan shift                                   counters and flags are plain scan flops of the core chains
                                             (read in the RTL and the scan stage)
address decode at 0x20 to 0x2C               0x2C and unaligned offsets answer ``apb_pslverr`` (read in
                                             the RTL)
read data during later events                held in the read data register until the next access
three reads of one packet's counts           127 to 130 core cycles apart, no common snapshot, as
                                             specified
============================================ ===========================================================

Synthesis warns that the fourth entry of the counter read selection is never
chosen. It is the unmapped 0x2C, and the RTL was left as it is. Timing of the
change was not part of the review, and is judged by the sign-off of the
release 1.1 top.

The counters' adder was rebuilt after the review, for setup: each counter
now holds its low byte, the carry out of it and its upper 24 bits apart, and
the upper bits take the carry a cycle later (specification, section 10.2).
The upper bits were then split into three bytes, with two registered flags
that say whether the lower upper bytes are all ones, so that no carry chain
is longer than a byte. The review's simulations were not run again on it. The counter proof
``check_stats_counters`` (specification, section 9.3) and sign-off's bench
and mutant checks passed on the rebuilt unit.

4 Review of the release 2.0 floorplan
=====================================

The compact floorplan of release 2.0 (floorplan note, release 2.0) was
reviewed by a review that had no part in the study, on the study, the
release 1.0 and 1.1 layouts and the compact layouts of its first candidates.
It worked through the static drop at the die's ends and over the centre
block, the wires that cross the narrower trie strips, the header and result
pins over the narrower logic column, hold and skew between the mirrored
partitions and the spine, the partition's port budgets in their new places,
the scan chains and the partition's horizontal routing. Its findings are
listed in the following table with their fixes and the runs that cover them.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The partition of 97.2 um never closed. Its final stage read setup
       -134.1 ps at SS and 104 slew violations (657 ps against 250 ps at
       ``_10895_/A3``). Its detailed route already left 45 nets over 150 um
       (8 in release 1.0), and the routed layout's repair then moved net
       ``_05110_`` from 74.7 to 261.9 um, up the verify channel, over the
       north band and down again. Its routed M2 and M4 in the south band
       under the index and rule 0 columns fill 57 to 59% of both layers
       (48 to 49% in release 1.0).
     - high
     - The study made three attempts at the target's outline: the release
       1.0 arrangement at 97.2 um with larger repair margins, more band in
       the same outline (abutted stacks, wider channels and bands, the index
       SRAM turned to a channel of its own), and a taller partition paid for
       by the spine band and the ratio's tolerance, up to 102.33 um. None
       closed, and the height was raised until the partition of 107.19 um
       closed. Release 2.0 has that partition and a spine band of 16.2 um,
       the die misses the target (208,472 um2 against 193,100 um2), and the
       goal stays on ``signoff/pending``.
     - runs R22 (27 partition candidates), R23 (the partition's sign-off,
       SIGNOFF PASS), R25 (the spine band) and R26 (release run)
   * - F2
     - The routed layout's repair reports its slack and limits before the
       route that it starts, so the partition's ECO stage read +20.5 ps and
       no limit violation while its final stage read -134.1 ps and 104.
     - medium
     - The final stage stops the flow on any pin over its slew, load or
       fanout limit. It failed the 97.2 um partition's fill stage (59 pins)
       and the 100.71 um candidate (29 pins), and passes the release 1.0
       layouts, which have none.
     - every flow run from commit ``217a2f1`` on, run R22
   * - F3
     - The drop estimate scaled release 1.0's sign-off figures by ratios of
       the flow's estimate, whose worst points lie beside the hit store and
       which models each partition as one point, where sign-off found the
       worst points inside the end partitions. The centre block keeps 130 mW
       on 120 bumps in place of 189 (57% more current a bump), and the
       estimate bounds none of it.
     - medium
     - The note calls the scaled figures an unverified estimate, and the
       drop is judged by sign-off's ``ir`` check on the compact top, at the
       partitions and over the centre block. It failed on the first compact
       top, where the middle row of the south partitions' supply pins, at
       which sign-off feeds their current, lay 2.3 to 3.1 um from the
       nearest M6 strap; the top's M6 pairs now straddle each partition
       row's middle (floorplan note of release 2.0, section 7.1).
     - sign-off of the compact top, ``ir``: run R23 2.75% and 2.72% inside
       ``u_bank7``, over the limit; run R24 1.48% (VDD, ``u_bank7``) and
       1.60% (VSS, ``u_bank3``), met
   * - F4
     - The ``rst_n`` late margin at ``u_bank0`` and ``u_bank7`` fell from
       130.5 to 26.9 ps. Global placement drew the partitions' kept reset
       buffer ``partition_reset1`` 70 um north of the spine's middle, to
       (449.5, 142.0), so the trunk behind it grew from 8 to 10 stages.
     - medium
     - The buffer goes back to the middle of the spine after global
       placement, where the release 1.0 flow places it.
     - port budgets on the compact top, run R23: ``rst_n`` late margin at
       least 159.2 ps
   * - F5
     - The note gave the partition's pin groups as spread over the wider
       edge, while the pin placer packs each group at 0.192 um (probe pins
       at x = 29.2 to 45.4), and the top's header and result pins as spread
       over the logic column, where the result pins lie within 11.5 um. The
       integration datasheet still gave release 1.0's outline and pins.
     - low
     - The note gives the allowed and the placed ranges, read from the
       compact LEF and DEF, and the integration datasheet has a section for
       release 2.0.
     - the floorplan note, section 3.2 and 6, the integration datasheet
   * - F6
     - The placed widths differ from the settings by snapping: keep-outs of
       7.830 and 7.750 um, gaps of 3.862 um, pin channels of 18.118 um.
     - low
     - The note quotes the placed widths.
     - the floorplan note, section 4.1

The cases in the following table held on the compact layouts of the study.

============================================ ===========================================================
Case                                         Outcome
============================================ ===========================================================
outline arithmetic                           876.042 x 219.240 um, 192,063 um2, 20.4% below 241,394 um2,
                                             3.996:1
wires across the trie strips                 pin channel M5 at 18.8% and 14.6%, gaps' M6 at 26.8% and
                                             23.6%, keep-outs' M6 at 12.9% and 11.3%, spine band's M6
                                             over the centre block at 49.6% (release 1.1: 50.2%), no
                                             route violation
header and result pins                       worst ``hdr_*`` path +39.4 ps at SS on the global routes
                                             (release 1.0: +7.35 ps), no ``res_*`` path among the worst
partition clock against the links            partition clock pins 226.5 ps against 559.4 ps at the link
                                             flops (release 1.0: 286.9 and 623.6 ps), the offset that
                                             the partition's insertion delay needs
early budget margins                         worst -11.9 ps at FF before the budget ECO (release 1.0:
                                             -8.5 ps), 558 pins padded (756 in release 1.0)
late budget margins                          at least 71 ps at SS apart from ``rst_n``, the scan hop from
                                             ``u_bank1`` to ``u_bank2`` 532 um (676 um in release 1.0)
top scan chains                              four chains of 2,356 flops and the APB chain of 90, the
                                             counters' flops among them (release 1.1: 2,291 to 2,417)
bumps over the end partitions                16 bump sites over each end partition, 12 in release 1.0
============================================ ===========================================================
