======================================
R12 Top mutants: better bench checks
======================================

The top's mutant check caught 25 of 30 drawn mutants (26 needed) and 19 of
20 in control logic (14 needed). Of the five survivors, two are now caught
by new checks in the top testbench, backed by rules added to the interface
description, two are equivalent, and one needs a check that the bench may not
make. The RTL was not changed. Each new check was first run on a scratch copy
of the RTL with its mutant applied as an edit, in the build folder, and the line
it failed with is quoted below. The sign-off command was then run in the
checkout with ``signoff run signoff/classifier.toml --only
lock,design,bench,coverage,mutants --out build/signoff/mut -j 3``.

1 Survivors
===========

1.1 Acknowledge synchronizer reset (mutant 23)
----------------------------------------------

The mutant drops the reset of the first flop of ``u_apb.u_ack_sync``. After
an APB reset that flop then still holds the core's acknowledge of the access
that the reset cut, and ``apb_port`` sees a stale ``ack`` for one ``pclk``
cycle. A new access whose access phase starts in that cycle is not taken
until the next one. This needs an APB reset of a single edge, because at a
second reset edge the flop samples an acknowledge that the core has already
dropped. The interface description now gives the wait states of
an access other than a ``CMD`` write (section 1) as exactly four, from the
fourth ``pclk`` edge after both resets have risen, and section 6.2 states
that this holds after an APB reset that cut an acknowledged access.

The APB master of the bench counts the wait states of every such access and
fails on any count other than four. The ``apb_reset`` run adds a ``presetn``
pulse of 2 ns inside the setup phase of a read, which resets ``apb_port`` at
one edge only, just after the core has acknowledged the read, and follows it
with a read at once. On the mutant::

   ERROR 12207000 cycle 12972: APB  read of 001c had 5 wait states, expected 4

1.2 Lane arbiter of bank 6 (mutant 12)
--------------------------------------

The mutant inverts one term of the priority mask of bank 6's lane arbiter.
After a grant to lane 0, 1 or 2 the mask then leaves out lanes 4 to 7, so
lanes 0 to 2 are served again before them. The order of IDs within a packet
is free, but round robin is the arbitration that the specification names, and
its bounded wait is now stated in section 1 of the interface description. A
waiting lane head is granted before any other lane is granted twice.

The bounded wait shows at the result port when one bank is the bottleneck.
At the end of the ``backpressure`` run the bench clears the tables with a core
reset and writes one trie path in each field, so that lanes 0, 1, 2, 4, 5 and
6 send both their probes of every packet to one bank and lanes 3 and 7 to the
next. With the counters at zero every probe is negative. Round robin then
keeps the six lanes in step, and packets complete every 12 cycles. The bench
sends 24 packets for each of the eight banks and fails when a gap between
completions, after the first four, lies outside 11 to 13 cycles. On the
mutant, whose gaps ran 2, 19, 6, 6 and 27 cycles in turn::

   ERROR 25780000 cycle 27395: bank 6 loaded from six lanes: packet 4 completed 8 cycles after the one before, expected 12

1.3 Hit store write enable under ``scan_mode`` (mutant 20)
----------------------------------------------------------

The mutant leaves the hit store's write enable on while ``scan_mode`` is
high. The rule that no SRAM is read or written under ``scan_mode`` is now in
section 1 of the interface description. The trie and bank tables are checked
for it by read-back in the ``basic`` run, but the hit store can't be read
back, and a lost hit store write shows at the result port only as a stale ID
whose value depends on pipeline timing.

A check at the macro pins was written and seen to work. A module bound to
every SRAM model failed on any enable at a clock edge under ``scan_mode``,
and a phase of the ``matches`` run raised ``scan_mode`` while records were
still reaching the hit store. On the mutant::

   ERROR 55118000 cycle 58573: classifier_tb.dut.u_collector.u_store.u_macro.scan_write_enable: enable 1 at a clock edge under scan_mode

The sign-off design check refuses it, because a bench must not reach inside
the design, and a bind statement counts::

   fail bench/inside: 5 places where the bench reaches inside the design: tb/classifier_tb.sv:1764 bind fakeram7_2048x39, ...

The check and its phase were therefore taken out again, and mutant 20 stays
a survivor.

1.4 Record buffer entry reset value (mutant 9)
----------------------------------------------

The mutant sets bit 11 in the reset value of entry 3 of bank 1's record
buffer. This mutant is equivalent. An entry is read only through the
arbiter's grant, which needs the buffer's registered nonempty flag, and the
pointers reset to 0 with the entries, so entry 3 is always written before it
is first read after a reset. Its reset value never reaches a register or a
port. The proof did not finish within its time.

1.5 Request write data in core reset (mutant 19)
------------------------------------------------

The mutant clears bit 9 of ``apb_req_wdata`` when an access arrives while
``apb_port`` sees the core in reset. This mutant is equivalent too. The branch
acts only while ``req`` is low, and the control engine reads the write data
only in its idle state with the synchronized ``req`` high. ``req`` rises at
the same ``pclk`` edge at which all 32 bits are loaded afresh, so the changed
bit is overwritten before the core can see it. The core leaves a reset in
its release state and waits there for a low ``req``, so the reset value 1 of
its request synchronizer does not open a read either.

2 A mutant lost on the way
==========================

The first sign-off run with the new checks caught mutants 12 and 23, but
mutant 5 (bit 5 of a kept counter nibble stuck at 0 in the read-modify-write
of counter SRAM 2 of bank 3) survived, which the ``apb_reset`` run had caught
before. That run's counter word check draws a random key for each bank, and
the mutant shows only if the key's counter in that SRAM is not in nibble 1.
The new phase had moved the random sequence, and the key landed there. The
check now has a third pass, again on an all-ones word, with a key whose three
counters lie in other nibbles than those of the first pass. Every nibble is
then kept unchanged in some pass, whatever the seed. On the mutant::

   ERROR 46899000 cycle 49839: APB read of 0010 gave ffffffdf, expected ffffffff

3 Results
=========

The second run caught 27 of the 30 drawn mutants, with 9, 19 and 20 left,
and 19 of 20 in control logic. Its only failed item asked for the pending
row of the top's mutants to be removed, which was done. The figures before
and after are given in the following table. The bench time is the sum of the
simulator's wall times of the nine runs in the bench check.

======================== ============ ============
Item                     Before       After
======================== ============ ============
all mutants, caught      25 of 30     27 of 30
control logic, caught    19 of 20     19 of 20
bench, nine runs         27.9 s       30.1 s
mutant check             --           1,005 s
======================== ============ ============

Lines from the sign-off report::

   PASS  design       14 of 14 items passed, 6 s
   PASS  bench        13 of 13 items passed, 94 s
   PASS  coverage     3 of 3 items passed, 103 s
   FAIL  mutants      2 of 3 items passed, 1005 s
           fail pending/all: nothing fails under the pending row classifier:mutants:all: remove the row

with the mutant items::

   all      pass  90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
   control  pass  95 % (at least 70), 19 of 20 caught (2 others proved equivalent)

The new checks look only at the ports, but they fix exact cycle counts, so
the gate-level check was also run with the new bench on copies of the
synthesized and routed netlists of both levels (``--only gatesim``)::

   PASS  gatesim      18 of 18 items passed, 878 s

4 Open items
============

- Mutant 20 is still a survivor, because the only check that sees it reads
  the macro pins, which the bench may not do.
- Mutants 9 and 19 are equivalent but stay in the draw, because the proof
  ran out of time.
- Mutant 105 of the control draw (reset of ``index_pointer`` in bank 6's
  verify queue) still survives and was not looked at.
- The mutant check was not repeated after the pending row was removed,
  and the whole sign-off was not run.
