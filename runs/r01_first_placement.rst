==========================================
R01: first placement of both levels
==========================================

The first full-size netlists of both levels were placed at the real clock
on commit ``1cb5bfa``, with ``VQ_DEPTH`` at 16. The run was repeated from a
clean checkout of that commit with ``make bloom_bank_placed classifier_placed
THREADS=4`` to make the pictures below, and gave the figures in the table.

Figures
=======

The flow's figures at each stage are given below (SS, ideal clocks).

================  =========  ===========  ============  ===========
Level             Stage      Cells        Utilization   WNS (ps)
================  =========  ===========  ============  ===========
bloom_bank        synthesis  5,244        --            --
bloom_bank        placed     7,540        40.1%         +58.1
classifier        global     46,969       12.1%         -183.7
classifier        placed     47,121       12.1%         +70.8
================  =========  ===========  ============  ===========

Lines from the logs::

   FIGURES placed         cells   7540  area   1211.7 um2  utilization  40.1%  WNS 58.1 ps  TNS 0.0 ps
   FIGURES placed         cells  47121  area   6547.1 um2  utilization  12.1%  WNS 70.8 ps  TNS 0.0 ps
   die 680.616 x 225.720 um, logic column 314.954 to 365.040 um, spine band 100.440 to 125.280 um

Diagnosis
=========

Timing was met at both levels with margin, so the run decided size and
shape. The partition came out at about a third of the planned 22,000 cells
and 90 by 100 um in place of the planned 125 by 95 um, so its utilization
was 40% against the 52% of the requirements, and the top built on it was a
strip of 3.0:1 in place of about 4:1. A trial route of this partition also
showed the control paths into the SRAM pins at 8 to 10 cells, with -256 ps
of slack on routed wires.

Fixes
=====

- ``VQ_DEPTH`` was raised to 32, the largest allowed, because the plan sets
  it so that the placed count comes nearest 22,000 (commit ``aed69bc``).
- Every SRAM input of the partition was driven from a register beside its
  wrapper, and ``rst_n`` got an input register (``b5f8789``, ``f7dc8ab``).
- The partition was resized for 52% routed utilization and the top's centre
  block was widened to bring the die to 4:1 (run R02 and the top's runs).

.. image:: images/r01_bloom_bank_placed.png
   :width: 300

.. image:: images/r01_classifier_placed.png
   :width: 900

Not checked in this run: clock tree, hold, routing, shift mode.
