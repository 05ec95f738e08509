==========================================
R05: top on the revised power grid
==========================================

R03 left the top's static drop at 3.18% on VDD and 3.75% on VSS against its
share of 2.4%. The grid was revised to bumps at a 28 um pitch, M7 straps at a
5.4 um pitch and M8 and M9 straps 2 um wide (commit ``95ffb0d``), and a
layout with that grid was judged by a sign-off run of the drop alone, written
to ``build/signoff/classifier_ir``. The run left no report. Its VDD analysis
finished, while the VSS log stops after the connectivity check, so the first
reading of VSS on the revised grid is the whole run below.

Lines from the VDD log of the drop run::

   Worstcase IR drop: 1.40e-02 V
   Percentage drop  : 2.00 %

Cause and fix
=============

Sign-off gives each partition the 58 mW of its own run and feeds the grid only
under the bumps, and the worst points lay over the partitions at both ends of
the strip. The pitch alone (28 um) took VSS only to 3.08%, as given in
*Header-rule stage: top floorplan and flow* (section 5.2), so the current of a
partition met its resistance in the straps above it. The M7 straps therefore
went from a 10.8 um to a 5.4 um pitch, and the M8 and M9 straps from 1.6 to
2.0 um, the widest the layers allow.

The drop run also timed the layout at three corners in both modes. These
figures were not judged, since the run checked the drop only. Setup at SS
kept +0.4 ps, and in shift mode the removal check at the first flop of the
core reset synchronizer missed by 3.5 ps at FF::

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: u_core_reset.catch_n$_DFF_PN0_
             (removal check against rising-edge clock clk)
                                          -0.0035   slack (VIOLATED)

Commit ``95ffb0d`` therefore gives that clear pin a kept delay cell, as the
APB synchronizer's already had, and raises the setup margin of tree repair
from 10 to 20 ps and that of the ECO from 5 to 20 ps. A whole run on the
revised grid then read -11.8 ps of setup at SS (*Header-rule stage: top
floorplan and flow*, section 10). The ECO had stopped short of its margin on
the control engine's reads from the inner links, because repair would not
spend more area per picosecond. Repair may now spend 20% of area on 1% of the
period, repairs setup at high effort and aims 40 ps past the setup target in
the ECO (commits ``c0935e0``, ``e088809`` and ``bee5315``). The report of that
run was overwritten by the final one.

The final layout (commit ``4e5f6c3``, the same layout as ``04e44e9``) went
through the whole sign-off command into ``build/signoff/classifier``. Its
verdict was SIGNOFF FAIL with 26 checks passed, ``ir`` failed, and
``mutants``, ``levels`` and ``record`` open. ``ir`` failed only on the
pending row written before the revision, which commit ``8fdaf93`` removed.
Items of that run's report::

   ir        drop/VDD          1.9953 % (at most 2.4), 14 mV at u_bank4 (934.746, 55.208)
   ir        drop/VSS          2.0161 % (at most 2.4), 14.1 mV at u_bank7 (45.93, 55.222)
   ir        pending/*         nothing fails under the pending row classifier:ir: remove the row
   slack     setup/func/SS     0.019008 ns (at least 0), u_bank5/scan_out[3] to u_bank6/scan_in[3]
   slack     hold/func/FF      0.014293 ns (at least 0), apb_pwrite to u_apb.apb_req_write$_DFFE_PP_/D
   slack     removal/shift/FF  0.014517 ns (at least 0), presetn to u_apb_reset.catch_n$_DFF_PN0_/RESETN

The figures before and after the revision are compared in the following
table. The drop run's timing is the unjudged timing described above.

==========================  ===============  ===============  ===============
Figure                      R03              Drop run         Final run
==========================  ===============  ===============  ===============
Commit                      ``d95e004``      ``95ffb0d``      ``4e5f6c3``
Bump pitch (um)             38               28               28
Bumps, VDD and VSS          78, 78           158, 157         158, 157
M7 strap pitch (um)         10.8             5.4              5.4
M8 and M9 strap width (um)  1.6              2.0              2.0
Static drop, VDD            3.18%            2.00%            2.00%
Static drop, VSS            3.75%            not finished     2.02%
Setup slack at SS (ps)      +1.7             +0.4             +19.0
Hold slack at FF (ps)       +15.5            +14.5            +14.3
Removal, shift, FF (ps)     not recorded     -3.5             +14.5
Top's own cells, placed     41,738           40,540           42,765
Hold buffers                not counted      2,865            4,081
Power, workload (mW)        593              593              593
==========================  ===============  ===============  ===============

The drop run's cell counts come from ``scripts/cell_breakdown.py`` on its
DEF, and those of the final run from the same script and sign-off's
placement figures. The repair that closed setup also left more rebuilt logic
(3,298 cells against 857 in the drop run's layout) and 1,216 more hold
buffers.

Left open
=========

- The verdict with the pending row removed has not been measured, since no
  run was made after commit ``8fdaf93``.
- VSS on the drop run's layout was never read, and the reports of the whole
  runs between the drop run and the final run are not kept. Their readings
  stand only in *Header-rule stage: top floorplan and flow* and in commit
  messages.
- The drop is static, and the SRAM powers behind it are estimates, because
  the kit's SRAM views are typical only. The flow's own IR estimate reads
  well under sign-off for a cause not found.
- The picture hides the supply mesh, so the grid change does not show in it.
  It is the routed final layout.

.. image:: images/r05_classifier_routed.png
   :width: 900
