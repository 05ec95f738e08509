================================================
R07: SRAM clock buffers on the free-running tree
================================================

The clock tree stage takes the SRAMs' clock pins off the net while the tree is
built and then gives each SRAM a BUFx4 beside its pins, fed from the net that
feeds the nearest leaf buffer. In a whole sign-off run after the repair
settings of R05, the leaf nearest the hit store was one behind a clock gate,
so the hit store was clocked only while that gate was enabled. That changed
the design's function, and the equivalence checks against the synthesized
netlist and against the RTL failed on their macro inputs (*Header-rule stage:
top floorplan and flow*, section 10). The report of that run was overwritten
by the final run, so the gate and the failing counts are not kept.

Commit ``fdc980d`` walks the tree from ``clk`` through buffers and inverters
only and lets an SRAM buffer take its feed only from a net reached that way.
The same commit makes tree repair, legal placement and global route read the
top's layout settings again, since the repair effort is a setting of the
session and is not kept in the database.

Lines of the clock tree stage of the final layout (``logs/8_clock_tree.log``)
for the hit store and the SRAM that is fed from farthest away::

   clock tree: u_collector.u_store.u_macro on clkbuf_sram_0, fed from clknet_leaf_39_clk, 4.0 um from its leaf buffer
   clock tree: u_trie_src.g_level\[2\].u_sram.u_macro on clkbuf_sram_7, fed from clknet_12_4__f_clk, 110.5 um from its leaf buffer

Items of the final sign-off run (R05 gives its verdict)::

   equiv     clocks   9249 of 9249 registers' clocks and edges proved equal to the synthesised netlist
   equiv     macros   1624 of 1624 macro inputs proved equal to the synthesised netlist
   rtl       clocks   9249 of 9249 registers' clocks and edges proved equal to the RTL
   rtl       macros   1624 of 1624 macro inputs proved equal to the RTL

In the netlist that sign-off exported from the final layout, each of the
nine SRAM clock buffers reaches ``clk`` through 12 to 14 buffers and no clock
gate. The readings before and after the fix are compared in the following
table.

==================================  ==========================  ==============================
Figure                              Before ``fdc980d``          After (``4e5f6c3``)
==================================  ==========================  ==============================
Hit store's clock buffer fed from   a leaf behind a clock gate  ``clknet_leaf_39_clk``, 4.0 um
SRAM buffers on free-running nets   not kept                    9 of 9
``equiv``, ``rtl`` macro inputs     failed, counts not kept     1624 of 1624 each
Setup slack at SS (ps)              not kept                    +19.0
Hold slack at FF (ps)               not kept                    +14.3
==================================  ==========================  ==============================

Left open
=========

- Nothing but the clock tree stage's own walk keeps a gated net from being
  chosen, and the floorplan check does not look at the SRAM clock buffers.
- Feeding only from free-running nets can put a buffer farther from its
  leaf (110.5 um for ``u_trie_src.g_level[2]``). The SRAMs are clocked 583
  to 618 ps after the root at SS, against 550 to 573 ps for the middle 90%
  of the registers (*Header-rule stage: top floorplan and flow*, section
  8.2), and 529 hold buffers pad paths that end on SRAM pins (section 9.1 of
  the same).
- The equivalence checks compare with ``scan_en`` and ``scan_mode`` at 0, so
  the SRAM clocks in shift mode are not proved.
