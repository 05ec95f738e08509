==========================================
R02: partition routed and signed off
==========================================

The partition with a 32-entry verify queue and registered SRAM inputs was
taken to GDS and through the whole sign-off command on the layout and RTL
of commit ``6b40119`` (``make bloom_bank_final``, then ``signoff run
signoff/bloom_bank.toml -j 6``, 8 min 45 s). The verdict was SIGNOFF OPEN:
every check passed except ``record``, which wants a recorded row in
``runs/signoff.csv``.

Lines from the sign-off report::

   PASS  slack        36 of 36 items passed, 122 s
   PASS  routing      6 of 6 items passed, 217 s
   PASS  ir           2 of 2 items passed, 381 s
   PASS  drc          3 of 3 items passed, 456 s
           note: the deck ran on 36 of the die's 120 windows; --seed draws others
           note: 18246 markers lie in 10 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 520 s
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF OPEN bloom_bank (not signed off): 27 passed; open: record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Cause and fix
=============

The outline was set by routing more than by cell area. Trial global routes
of a 45% outline showed 708 nets crossing from the left SRAM columns to the
rule SRAMs against 609 tracks, and 624 nets leaving the verify channel
against 459, and 21 pins broke the slew limit after routing. A 20.2 um south
band and a 2.97 um north band above the SRAM stacks gave the wires two ways
round the rule SRAMs. Hold padding at the SRAM inputs then took the routed
utilization from 47.5% placed to 52.7%.

The sign-off run found four unread inputs (``probe_data[3:0]``, the pair
index, which a bank does not use) and they were listed under ``[[allow]]``
with that reason.

==========================  ==============  ==============
Figure                      R01 (placed)    R02 (sign-off)
==========================  ==============  ==============
VQ_DEPTH                    16              32
Die (um)                    90.1 x 100.4    93.9 x 110.4
Synthesized cells           5,244           8,493
Placed standard cells       7,540           11,706
Utilization                 40.1%           52.7%
Setup slack at SS (ps)      +58.1 (ideal)   +84.5
Hold slack at FF (ps)       --              +15.1
Clock skew (ps)             --              53.6
Static IR drop              --              0.17% (limit 0.6%)
Power, workload (mW)        --              58.0 (54.0 in SRAMs)
Mutants caught              --              86.7%, control 75%
Lines, branches covered     --              100%, 100%
==========================  ==============  ==============

Left open
=========

- ``record``: the figures are recorded once both levels have been run on the
  same tree.
- Three of 11,942 compare points of the RTL check rest on 20,000 random
  cycles and not on a proof (``u_filter.sram_addr[11]``,
  ``u_filter.sram_addr[21]``, ``u_filter.stage4_index_hash[6]``).
- The DRC deck ran on 36 of 120 windows, and ASAP7 has no LVS deck, so LVS
  traced metal to cell pins only. SRAM timing, power and IR drop are
  estimates, because the SRAM views are typical only.
- Nine surviving mutants are listed in the report. They are within the
  bars, and each gets a better test.

.. image:: images/r02_bloom_bank_routed.png
   :width: 300
