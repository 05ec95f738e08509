==========================================
R03: top routed and through sign-off
==========================================

The top at 4:1 with spine regions for the ``bank_link`` registers and the
APB port was routed on the views of the signed-off partition of R02 and run
through the whole sign-off command (``signoff run signoff/classifier.toml
-j 6``, 71 minutes, most of it in DRC) on the layout of commit ``d95e004``.
The verdict was SIGNOFF FAIL: 25 checks passed, and mutants, gatesim, ir and
record failed, with levels open because the partition's own run is OPEN.

Lines from the sign-off report::

   PASS  slack        45 of 45 items passed, 482 s
   PASS  coverage     3 of 3 items passed, 526 s
   FAIL  gatesim      0 of 18 items passed, 1056 s
   FAIL  ir           0 of 2 items passed, 1816 s
           fail drop/VDD: 3.1804 % (at most 2.4), 22.3 mV at u_bank7 (46.122, 55.208)
           fail drop/VSS: 3.7461 % (at most 2.4), 26.2 mV at u_bank4 (934.554, 55.222)
   PASS  routing      6 of 6 items passed, 1910 s
   FAIL  mutants      1 of 2 items passed, 3234 s
   PASS  drc          3 of 3 items passed, 4255 s
   SIGNOFF FAIL classifier (not signed off): 25 passed; failed: mutants, gatesim, ir, record; open: levels

Causes and fixes
================

``gatesim`` failed in every run from every start with the partition's RTL
assertion ``command_while_busy`` at the first edge. The top's gate-level
runs simulate the partitions as RTL from random state, and the assertions
judged that state before any reset had reached it. The netlists themselves
were not at fault (``equiv`` and ``rtl`` passed). The top bench now holds
assertions off until twelve cycles into the power-on reset (commit
``75f20bb``). Run R04 repeated the check alone on the same netlists with
that bench (``signoff run signoff/classifier.toml --only gatesim``)::

   PASS  gatesim      18 of 18 items passed, 741 s

``ir`` failed at the far bank columns. The worst points lie inside the
partitions at both ends of the strip, so the drop is that of the M8 and M9
mesh and the partitions' own grid added together, fed from bumps at a 38 um
pitch that was set from an estimate of 536 mW. Sign-off's power of the
workload is 593 mW. The bump pitch and the strap widths over the bank
columns are being revised, and the item is listed in ``signoff/pending``.

``mutants`` caught 22 of 30 mutants on the bench of this commit; the bench
was improved afterwards to 25 of 30 (26 are needed), and the survivors are
listed in ``signoff/pending``.

==========================  ===============  ===============
Figure                      R01 (placed)     R03 (sign-off)
==========================  ===============  ===============
Die (um)                    680.6 x 225.7    982.5 x 245.7
Aspect ratio                3.0:1            4.00:1
Top's own cells, placed     47,121           41,738
Setup slack at SS (ps)      +70.8 (ideal)    +1.7
Hold slack at FF (ps)       --               +15.5
Clock skew (ps)             --               141
Router violations, DRC      --               0, 0
Static IR drop              --               3.75% (limit 2.4%)
Power, workload (mW)        --               593
Lines, branches covered     --               99.5%, 97.4%
==========================  ===============  ===============

Left open
=========

- ``ir``, ``mutants`` and ``record`` as above. ``gatesim`` passed alone in
  R04 and has yet to pass within a whole run.
- The DRC deck ran on a sample of windows, ASAP7 has no LVS deck, and the
  trie SRAMs and the hit store have no layout in the kit, so their GDS cells
  are empty. SRAM timing, power and IR drop are estimates.

.. image:: images/r03_classifier_routed.png
   :width: 900
