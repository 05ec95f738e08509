==========================================
R06: slew margin in the top's ECO
==========================================

A whole sign-off run on the revised grid of R05 read one net 2% over its slew
limit in the ``electrical`` check, where the flow's own extraction had it
under. The two extractions differ in detail, so a net that the ECO leaves just
under its limit can end over it at sign-off. The ECO's two slew repairs (one
under the functional case analysis and one with the scan controls lifted) were
given a margin of 10% (commit ``71af3bc``), then 25% (commit ``4e5f6c3``),
which, by the later commit's message, that net needed. The report of the run
that found the net was overwritten by the final run, so its reading stands
only in those messages and in *Header-rule stage: top floorplan and flow*
(section 10). Neither the net's name nor the reading that moved the margin
from 10% to 25% is kept.

The final layout, made with the 25% margin, went through the whole sign-off
command (R05 gives its verdict). Items of the ``electrical`` check, which
passed with 13 of 13 items::

   slew/func/SS      0 pins over; worst load_slew47437/A 0.2607 ns (at most 0.32)
   slew/func/TT      0 pins over; worst rebuffer16600/A 0.2235 ns (at most 0.32)
   slew/func/FF      0 pins over; worst rebuffer16600/A 0.2092 ns (at most 0.32)
   slew/shift/SS     0 pins over; worst load_slew47437/A 0.2607 ns (at most 0.32)
   port_buffers      0 ports meet logic with no buffer or pad between

Lines of the ECO stage of the final layout (``logs/13_eco.log``)::

   SLACK before_eco slow setup 8.0 ps hold 37.0 ps
   SLACK after_repair slow setup 15.1 ps hold 45.8 ps
   SLACK after_repair fast setup 239.9 ps hold 14.8 ps

With the 25% margin the first slew repair found 20 pins to mend, resized 16
cells and buffered 12 nets, and the second found 3 pins and buffered 3 nets.
The margin therefore cost 15 buffers and 19 resized cells at most, since the
log does not tell which of them the margin alone asked for.

The readings before and after the margin are compared in the following
table.

==============================  ======================  =================  =================
Figure                          Before ``71af3bc``      10% (``71af3bc``)  25% (``4e5f6c3``)
==============================  ======================  =================  =================
ECO slew margin                 none                    10%                25%
Pins over their slew limit      1, 2% over              not kept           0
Worst slew at SS (ns)           not kept                not kept           0.2607 of 0.32
Setup slack at SS (ps)          not kept                not kept           +19.0
Hold slack at FF (ps)           not kept                not kept           +14.3
ECO buffers for slew            not kept                not kept           15
==============================  ======================  =================  =================

Left open
=========

- Whether 10% would have passed is not known, because no report of a run
  with it is kept.
- Only the ECO keeps the margin. Tree repair and the repair after global
  route work to the plain limit, which the ECO then mends on extracted wires.
- Capacitance needed no margin (worst pin 4.523 fF against 23.04 fF at FF).
