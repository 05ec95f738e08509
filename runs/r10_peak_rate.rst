==========================================
R10 Peak rate measured to three decimals
==========================================

The peak run of the top testbench printed ``FIGURE peak_cycles_per_packet
2.00`` from a least-squares slope of 2.0016 over 297 results, which met the
limit of 2.0 only by rounding. The peak case was lengthened from 512 to 2,048
packets (commit ``256c36b``), and the bench now prints every rate to three
decimals, judges the limit on that figure and fails the peak run when its
window holds fewer than 1,500 results (commit ``7b02aeb``). The RTL is that
of commit ``0dc8dbb``, unchanged.

Sign-off's bench check was run as continuous integration runs it, on commit
``7a896ea`` (``signoff run signoff/classifier.toml --only lock,design,bench
--out build/signoff/peak -j 2``)::

   PASS  design       14 of 14 items passed, 6 s
   PASS  bench        13 of 13 items passed, 56 s
   figures: bench_cycles_per_packet=3.524 bench_peak_cycles_per_packet=2 bench_matches_cycles_per_packet=20.654

The peak run's own log reads::

   case peak: 2112 writes, 2048 packets, 0 update writes from packet 0
   rate window: results 200 to 2031 of 2048 (1832 results), 2.002 cycles a packet between the end points
   FIGURE peak_cycles_per_packet 2.000
   BENCH PASS

1 Measurement
=============

The first 512 packets of the new case are those of the old one, and the table
load is the same 2,112 writes, so the old window is the start of the new one.
The slopes were also computed to five decimals from the completion cycles of
a traced build of the bench, whose waveform stayed in the build folder. The
two cases compare as follows.

============================== ==================== ====================
Figure                         512 packets          2,048 packets
============================== ==================== ====================
Results in the rate window     297 (200 to 496)     1,832 (200 to 2,031)
Slope, cycles a packet         2.0016               2.0000 (2.00004)
Figure as printed              2.00                 2.000
End-point ratio                2.007                2.002
Header gaps of 2 cycles        505 of 505           2,041 of 2,041
Cycles of the peak run         148,199              151,267
============================== ==================== ====================

The gaps are counted after the first seven headers, which fill the header
buffer and the trie pipeline in consecutive cycles.

2 Cause
=======

No header is held beyond the design's own pace, and no result waits. Over the
3,667 cycles of the long window ``hdr_ready`` is low in 1,833 cycles, never
two in a row. That is the crossproduct generator writing a packet in two
cycles, as section 6.2 of the specification states. ``res_ready`` is high
throughout, the lane FIFOs are never full, and 8 to 11 of the 32 tags are in
flight.

The excess in the short window comes from the results, which leave in order
but in bursts. A packet with a match waits for its bucket read, so it leaves
4.3 cycles after the one before it on average, and the packets queued behind
it then leave one a cycle (1.2 cycles apart on average). Each result lies
within 3 cycles of the 2-cycle line, and the time from a header taken to its
last beat is 27 to 33 cycles. The following excerpt of the waveform is taken
from inside the old window. Offset is the cycle of a result less its place on
the 2-cycle line through result 200.

========  ==========  ============  ===========  ========
Cycle     hdr_ready   Header taken  Result done  Offset
========  ==========  ============  ===========  ========
147699    0           --            275          -3
147700    1           289           --           --
147701    0           --            276          -3
147702    1           290           --           --
147703    0           --            --           --
147704    1           291           --           --
147705    0           --            --           --
147706    1           292           --           --
147707    0           --            --           --
147708    1           293           --           --
147709    0           --            277 (match)  +3
147710    1           294           278          +2
147711    0           --            279          +1
147712    1           295           280          0
147713    0           --            281          -1
147714    1           296           282          -2
========  ==========  ============  ===========  ========

Such scatter moves the slope of a short window by several thousandths. The
long run, cut into windows of the old length, gives the slopes below. The
first of them is the old figure.

==================  ========
Results             Slope
==================  ========
200 to 496          2.0016
497 to 793          1.9972
794 to 1,090        1.9970
1,091 to 1,387      1.9929
1,388 to 1,684      2.0029
1,685 to 1,981      1.9960
==================  ========

The cause is therefore the length of the measurement window, not the start-up
fill, the drain or the RTL, and no RTL change is proposed. Headers are taken
exactly every 2 cycles and at most 32 packets can be in flight, so over a
long run the results leave at the same 2.000 cycles a packet.

3 Checks seen to fail
=====================

The new bench was run on the old 512-packet case, and both of its checks
failed::

   ERROR 139437000 cycle 148179: rate window of 297 results, at least 1500 needed
   FIGURE peak_cycles_per_packet 2.002
   ERROR 139437000 cycle 148179: peak_cycles_per_packet 2.002 above the limit of 2.0
   BENCH FAIL (2 errors)

The model's test of the peak case failed with the packet count set back to
512 (``assert 512 >= ((199 + 1500) + 32)``) and passes with 2,048.

4 Bench time
============

The longer case adds 3,068 cycles to the peak run, 2.1% of that run and 0.37%
of the 831,191 cycles of all nine runs, because the table load of the run
takes most of its time. Mutants and gate-level runs repeat the bench, so
they grow by about the same share, a few seconds of continuous integration's
17 minutes. The times measured are listed below.

=========================================  ==========  ==========
Time                                       512         2,048
=========================================  ==========  ==========
Peak run, CPU, least of five serial runs   4.04 s      4.15 s
All nine runs, CPU, median of five         28.2 s      27.3 s
Sign-off's bench check, with ``-j 2``      61 s        56 to 66 s
=========================================  ==========  ==========

The machine was shared and loaded (load average 6 to 10), and repeats of
the same binary varied by 20% and more, so only the peak run's least time
shows the change, which is about 0.1 s.

5 Not run
=========

Coverage, mutants and the gate-level runs were not run on this bench. The
workload and matches figures now read 3.524 and 20.654, from the same runs
as before at one more decimal. The table of measured targets in the
repository's README still gives the peak rate as 2.00 from commit
``75f20bb``.
