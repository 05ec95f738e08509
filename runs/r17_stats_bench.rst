=====================================================
R17 Filter statistics bench: counts against the model
=====================================================

The bench patch of the filter statistics ECO (``eco/filter_stats/tb.patch``)
was finished and judged by the function checks of the release 1.1 top, on the
patched sources of commit ``99a64d8``::

   signoff run signoff/classifier_stats.toml --only lock,design,bench,coverage,mutants -j 4 --out build/bench_trial

All four checks pass. Every case run now compares the three counters with
the model's totals, a new ``stats`` run covers counter writes, the wrap and
both resets during traffic, and a control mutant that the release 1.0 bench
left alive is caught. The RTL was not changed.

1 Changes
=========

1.1 Case totals
---------------

Before this run only the ``workload`` run compared its counters with
``stats.hex``. The other runs checked each read against the packets around it
(``packet_stats.hex``), exactly at rest and within the in-flight bounds of the
interface description, section 7, during traffic. Now ``basic``,
``workload``, ``peak``, ``matches`` and ``update`` end with a read at rest
that must give the case's totals since its start. A counter whose last write
met a packet with events of that counter in flight has no exact total, so
these runs write counters only at rest, or (in ``peak``) write
``FALSE_POSITIVE_COUNT``, which no peak packet moves. The ``basic`` run
therefore no longer writes counters in its first pass.

The ``update`` run reads ``packet_stats_new.hex`` and counts each packet with
the file pair whose expected result it matched. A packet in flight while the
update may run is taken at the larger of its two counts until its result is
checked. Its counts are then exact at rest, where they used to be bounded
anywhere from none to all of a packet's probes. ``PROBE_COUNT`` must equal
``stats.hex``, and the other two must lie between ``stats.hex`` and
``stats_new.hex``.

1.2 The stats run
-----------------

The tenth run, ``+test=stats``, sends the update case with random gaps and
back-pressure and does the following, in order:

* writes each counter 1 to 8 events below 2^32 and reads it across the wrap
  while traffic runs
* writes each counter twice in traffic, first near the top and then at
  random, with reads after each write
* writes each counter at rest and reads it back exactly, then reads the
  exact count of 300 more packets
* gives three APB resets alone in traffic, one with no access, one cutting a
  write in its setup phase (which must have no effect) and one cutting a
  write two ``pclk`` edges into its access phase (which must land), and reads
  the counters in the first accesses after each
* gives a core reset alone in traffic that cuts a ``PROBE_COUNT`` write, which
  must end with ``apb_pslverr``, reads 0 in the first accesses after it, and
  counts 300 packets from 0 with the reloaded tables

1.3 Verify queue reset of bank 6 (control mutant 105)
-----------------------------------------------------

The mutant drops the reset of ``index_pointer`` in bank 6's verify queue. The
pointer then keeps its old value through a core reset while the write
pointer returns to 0, and every later probe of the bank reads another
entry's index hash. The ``core_reset`` run never showed it, because the
update case that it ran after its last reset gives bank 6 no passed probe.
A scratch copy with the mutant applied printed the pointer at each reset::

   VQ6 reset at 11673000: index_pointer 0 pushes 0
   VQ6 reset at 64142000: index_pointer 13 pushes 40

The run now ends on both passes of the matches case, which loads every bank,
and checks them against ``stats.hex``. This also shows that counting restarts
at 0 with the first header after a core reset. On the mutant::

   ERROR 118044000 cycle 125445: packet 0 (expected): count 9 overflow 0, expected 10 1

2 Bad RTL variants
==================

The stats checks were shown to fail on wrong RTL. Ten variants of the
patched RTL were made in scratch copies outside the repository, and the
bench was built and run on each, all ten runs. The runs that failed are
given in the following table.

======================== ========================================================= ===============================
Variant                  Change                                                    Runs that failed
======================== ========================================================= ===============================
saturate                 a counter stops at 0xFFFFFFFF                             stats, basic, workload, peak,
                                                                                   matches
one_event                the banks' events of a cycle are ORed, not added          all but reset_edges
no_earlier_id            a done record with no ID is counted after an earlier ID   update, matches, core_reset
apb_reset_clears         the counters also reset with the APB reset                stats, apb_reset
no_core_reset            the counters keep their values through a core reset       stats, core_reset, apb_reset,
                                                                                   reset_edges, backpressure
maps_2c                  0x2C is decoded as a fourth counter                       basic
bank7_lost               bank 7's filter results are not counted                   basic, workload, peak, matches,
                                                                                   backpressure, core_reset
pass_unqualified         a pass is counted without its ``filter_valid``            none (equivalent)
write_drops_events       a write drops the events of its own cycle                 none
write_late_events_twice  a write adds the events of its own cycle twice            none
======================== ========================================================= ===============================

Some of the first errors were the following::

   ERROR 10839000 cycle 11518: PROBE_COUNT reads ffffffff, 7 past fffffff8, expected 232 to 332
   ERROR 13389000 cycle 14228: FALSE_POSITIVE_COUNT reads 00000255, 597 past 00000000, expected 491 to 515
   ERROR 16229000 cycle 17246: PROBE_COUNT reads 00000014, 103737969 past f9d115a3, expected 1588 to 1772
   ERROR 20349000 cycle 21625: PROBE_COUNT reads 1234567c, 305419900 past 00000000, expected 0 to 0
   ERROR 4219000 cycle 4483: APB write of 002c (00000001) ended with status 0, expected 1

``pass_unqualified`` is equivalent, because the bank clears ``filter_pass``
in every cycle without a filter result. The last two variants change only
the cycle in which a write meets the events, and the ports can't show that
cycle, since the request crosses a synchronizer (interface description,
section 7). A write that drops or doubles the events of one cycle reads the
same as a write taken one cycle later or earlier, so no port-level bench
tells them apart.

3 Results
=========

The figures before and after are given in the following table. Before is
commit ``dedf98f``, the first bench patch with its pending edits merged with
the model patch, and after is commit ``99a64d8``. The bench time is the sign-off
figure ``rtl_simulation_s``, the sum of the simulator's wall times of the
runs.

========================== ============ ============
Item                       Before       After
========================== ============ ============
bench runs                 9            10
bench time                 19.4 s       26.3 s
lines covered              99.6%        99.6%
branches covered           98.1%        98.1%
all mutants, caught        27 of 30     27 of 30
control logic, caught      19 of 20     20 of 20
mutant check               659 s        670 s
========================== ============ ============

Lines from the sign-off report::

   PASS  design       14 of 14 items passed, 6 s
   PASS  coverage     3 of 3 items passed, 67 s
   PASS  bench        14 of 14 items passed, 80 s
   PASS  mutants      2 of 2 items passed, 670 s
   figures: bench_cycles_per_packet=3.524 bench_false_positive_permille=10.35 bench_peak_cycles_per_packet=2 bench_matches_cycles_per_packet=20.654

The wall times of the runs were 8.8 s for ``basic``, 4.3 s for ``peak``,
3.5 s for ``core_reset``, 2.5 s for ``workload``, 2.0 s for ``apb_reset``,
1.3 s each for ``matches`` and ``reset_edges``, 1.2 s for ``backpressure``,
1.0 s for ``stats`` and 0.4 s for ``update``. They vary by about a quarter
from run to run of the check, and an earlier run of the same bench gave
25.5 s in all.

The counts over each case were the following, equal to ``stats.hex`` in every
case and, for the update, within the bounds of its two versions.

========== =========== ========== ====================
Case       PROBE_COUNT PASS_COUNT FALSE_POSITIVE_COUNT
========== =========== ========== ====================
basic      896         440        292
workload   20,480      2,399      212
peak       32,768      546        0
matches    1,920       1,920      842
update     7,304       3,329      678
========== =========== ========== ====================

The ``workload`` run prints ``FIGURE false_positive_permille 10.35``, the
rate read from the counters (212 of 20,480 probes), against the design point
of 10 (1%).

4 Open items
============

- The meeting of a counter write with events in the same cycle is not
  checked, for the reason given in section 2.
- Mutants 9 and 20 of the draw survive. Run R12 found both equivalent, and
  the proof still runs out of time. Mutant 21 (the hit store's write enable
  under ``scan_mode``) still needs a check at the macro pins, which the bench
  may not make.
- The draw holds a single mutant of ``filter_stats`` (15, caught), so the
  counters rest on the bench's own checks and the variants of section 2.
- The gate-level check was not run with the new bench, and the whole
  sign-off of the release 1.1 top was not run.
- The run table of the specification, section 9.2, does not list the
  ``stats`` run.
