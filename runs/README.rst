==========================
Header-rule stage: runs
==========================

1 Run table
===========

Each run that decided something is listed below with its record. Figures
are the flow's own at the stage reached, or sign-off's where the stage is
sign-off. Setup and hold slack are at SS and FF, 5% derates and 30 ps and
10 ps of uncertainty. Area is the standard-cell area, with taps in the
flow's figures and without them in sign-off's.

===  =============  =========  ==================  =========  =======  =======  ========  =====  ==========  ==========================================
Run  Level          Commit     Stage reached       WNS (ps)   TNS      Hold     Overflow  DRC    Area (um2)  Record
===  =============  =========  ==================  =========  =======  =======  ========  =====  ==========  ==========================================
R01  bloom_bank     1cb5bfa    placed              +58.1      0        --       --        --     1,212       ``r01_first_placement.rst``
R01  classifier     1cb5bfa    placed              +70.8      0        --       --        --     6,547       ``r01_first_placement.rst``
R02  bloom_bank     6b40119    sign-off (OPEN)     +84.5      0        +15.1    0         0      2,227       ``r02_bloom_bank_signoff.rst``
R03  classifier     d95e004    sign-off (FAIL)     +1.7       0        +15.5    0         0      6,619       ``r03_classifier_signoff.rst``
R04  classifier     75f20bb    gatesim alone       --         --       --       --        --     --          ``r03_classifier_signoff.rst``
R05  classifier     95ffb0d    sign-off, ir alone  +0.4       0        +14.5    --        --     --          ``r05_classifier_grid.rst``
R06  classifier     4e5f6c3    sign-off (FAIL)     +19.0      0        +14.3    0         0      6,781       ``r06_classifier_eco_slew.rst``
R07  classifier     fdc980d    routed, extracted   +8.0       0        +8.8     0         --     --          ``r07_classifier_sram_clock.rst``
R08  both levels    f34999c    final, rebuilt      +15.0      0        +14.8    0         --     --          ``r08_flow_refactor.rst``
R09  classifier     613f78e    port budgets        +1.6       --       -36.8    --        --     --          ``r09_port_budgets.rst``
R10  classifier     7b02aeb    bench, peak         --         --       --       --        --     --          ``r10_peak_rate.rst``
R11  classifier     69e711d    sign-off, partial   +15.7      0        +9.2     0         --     --          ``r11_reset_bypass.rst``
R12  classifier     3bd6aa7    mutants             --         --       --       --        --     --          ``r12_mutant_bench.rst``
R13  bloom_bank     dbd61e8    sign-off (PASS)     +16.7      0        +14.6    0         0      2,199       ``r13_recorded_signoff.rst``
R13  classifier     4f2d18f    sign-off (PASS)     +42.5      0        +8.8     0         0      6,933       ``r13_recorded_signoff.rst``
R14  bloom_bank     4f2d18f    clean run (PASS)    +16.7      0        +14.6    0         0      2,199       ``r14_clean_run.rst``
R14  classifier     4f2d18f    clean run (PASS)    +42.5      0        +8.8     0         0      6,933       ``r14_clean_run.rst``
R15  classifier     5efb503    sign-off (PASS)     +40.1      0        +8.8     0         0      6,981       ``r15_budget_eco.rst``
R16  bloom_bank     28fb04b    release (PASS)      +16.7      0        +14.6    0         0      2,199       ``r16_release.rst``
R16  classifier     28fb04b    release (PASS)      +40.1      0        +8.8     0         0      6,981       ``r16_release.rst``
R17  classifier     99a64d8    ECO bench, mutants  --         --       --       --        --     --          ``r17_stats_bench.rst``
R18  classifier     4dd3d4d    ECO 1.1, partial    -42.6      -197.5   +14.5    0         --     --          ``r18_stats_eco.rst``
R19  classifier     125a30a    ECO 1.1, recorded   +41.3      0        +9.3     0         --     7,197       ``r19_stats_eco_flags.rst``
R20  bloom_bank     97f7076    release (PASS)      +16.7      0        +14.6    0         0      2,199       ``r20_release_1_1.rst``
R20  classifier     97f7076    release 1.0 (PASS)  +40.1      0        +8.8     0         0      6,981       ``r20_release_1_1.rst``
R20  classifier     97f7076    release 1.1 (PASS)  +41.3      0        +9.3     0         0      7,197       ``r20_release_1_1.rst``
R21  both levels    63c1e0b    hand-off views      --         --       --       --        --     --          ``r21_handoff_corners.rst``
R22  bloom_bank     217a2f1    27 outlines, final  +10.2      0        +15.2    0         --     --          ``r22_compact_outline.rst``
R23  bloom_bank     45566c0    sign-off (PASS)     +5.5       0        +14.3    0         0      2,206       ``r23_release_2_0_layouts.rst``
R23  classifier     45566c0    sign-off (FAIL)     +51.5      0        +14.2    0         0      6,855       ``r23_release_2_0_layouts.rst``
R24  bloom_bank     4b6e481    release (PASS)      +5.5       0        +14.3    0         0      2,206       ``r24_release_2_0.rst``
R24  classifier     4b6e481    release (FAIL)      +2.0       0        +12.8    0         0      6,879       ``r24_release_2_0.rst``
R25  classifier     7a75199    band 16.2, partial  +37.4      0        +8.7     0         --     7,168       ``r25_spine_band.rst``
R26  bloom_bank     9ad5fc6    release (PASS)      +5.5       0        +14.3    0         0      2,206       ``r26_release_2_0.rst``
R26  classifier     9ad5fc6    release (FAIL)      +37.4      0        +8.7     0         0      7,168       ``r26_release_2_0.rst``
R27  classifier     ed1fbf0    slack alone (FAIL)  -4.9       -12.0    --       --        --     --          ``r27_handshake_mend.rst``
R27  bloom_bank     361ae4e    release (PASS)      +5.5       0        +14.3    0         0      2,206       ``r27_handshake_mend.rst``
R27  classifier     361ae4e    release (FAIL)      +31.6      0        +14.8    0         0      6,888       ``r27_handshake_mend.rst``
R28  classifier     6c71198    slack alone (FAIL)  +32.3      0        -3.9     --        --     --          ``r28_release_rule_mend.rst``
R28  bloom_bank     f69a26b    release (PASS)      +5.5       0        +14.3    0         0      2,206       ``r28_release_rule_mend.rst``
R28  classifier     f69a26b    release (FAIL)      +43.1      0        +5.9     0         0      7,087       ``r28_release_rule_mend.rst``
R29  classifier     38a116a    bench, gap 2 (FAIL) --         --       --       --        --     --          ``r29_reset_spacing.rst``
R29  bloom_bank     77f2f38    release (PASS)      +5.5       0        +14.3    0         0      2,206       ``r29_reset_spacing.rst``
R29  classifier     77f2f38    release (FAIL)      +43.1      0        +5.9     0         0      7,087       ``r29_reset_spacing.rst``
===  =============  =========  ==================  =========  =======  =======  ========  =====  ==========  ==========================================

Hold is not judged before the clock tree (--). Overflow is the global
router's count of edges short of tracks, and DRC is the detailed router's
violation count after sign-off's own run of the kit's deck.

The timing of R05 is that of the sign-off timer on the drop run's layout,
which that run did not judge. R07 is the flow's run whose clock tree first
fed the SRAMs from the free-running tree, timed on the flow's extraction
before its ECO, and R06 is the whole sign-off run of the layout that
followed from it.

R09 gives the worst late and early margins of the partition's port budgets
at the eight instances, measured on the layout of commit ``04e44e9`` with the
budgets revised in commit ``ec4c22a``. R11 is the top's layout with the reset
bypass in kept cells on the partition of R02, judged by sign-off's
crossings, slack and electrical checks only.

R15 is the top's recorded run on the layout with the budget ECO; its
partition is that of R14, rebuilt byte for byte. R16 is the release run from
a fresh clone, with ``--release`` at both levels.

R17 judges the bench of the release 1.1 top (filter statistics ECO) with the
function checks only, on the patched sources.

R18 is the filter statistics ECO of release 1.1 on the release 1.0 top. Its
figures are sign-off's, from a run of the frozen, slack, clocks and
electrical checks alone. No whole sign-off run judged it.

R19 is the same ECO with the counters' upper bits incremented a byte at a
time. Its figures are sign-off's, from the runs with ``--record`` of the
checks that give the recorded figures, routing included. No whole sign-off
run judged it.

R20 is the release run of release 1.1 from a fresh clone, with
``--release`` at the partition, the release 1.0 top and the release 1.1
top. As for R13 to R16, the hold column of the tops in R19 and R20 is
sign-off's hold figure, which is the removal check in shift mode at FF;
hold in ``func`` at FF is +13.1 ps at release 1.0 and +14.4 ps at
release 1.1.

R21 checks the corner order of the hand-off timing models of both tops and
the partition, on the layouts of R20; it made no layout.

R22 lays out the partition on 27 compact outlines and settings and the top
on the first of them. The target's outline of 97.4 um did not close, and
the lowest partition that closed is 107.19 um. R23 builds both release 2.0
levels on that outline and signs them off: the partition passes, and the
top fails its static drop and its die goal, both pending.

R24 is the release run of release 2.0 from a fresh clone with the locked
limits beside it and ``--release`` at both levels, after the top's M6 pairs
were moved across the partitions' middle rows. The partition passes; the
top passes its static drop and every other check but the die goal, which
stands on ``signoff/pending``.

R25 lays out the release 2.0 top on lower spine bands, with the partition
and the top's netlist of R24. The band of 16.2 um closes, with sign-off's
placement, slack, electrical, clocks and routing checks passed on it; at
13.5 um the west pins find too few slots. R26 is the release run of release
2.0 on that band, from a fresh clone with the locked limits beside it and
``--release`` at both levels. The partition passes; the top passes every
check but the die goal, which stands on ``signoff/pending``.

R27 lays out the release 2.0 top again on the RTL with the APB handshake
mended. Its first layout, with R26's settings, failed sign-off's slack check
alone (the row of commit ``ed1fbf0``, its TNS in ps); the router's settings
of commit ``c775b49`` closed it. The release run from a fresh clone of
commit ``361ae4e``, with ``--release`` at both levels, passes the partition;
the top passes every check but the die goal, which stands on
``signoff/pending``. Its hold column is the hold check in both modes at FF,
which is now below the removal check (+35.8 ps).

R28 lays out the release 2.0 top again on the RTL whose control engine
leaves its release state without needing two synchronized levels at one
edge. Its first layout, with R27's settings, failed sign-off's slack check
alone on the shift mode's removal check at the core reset synchronizer (the
row of commit ``6c71198``, whose hold column is that check); a third delay
cell at each synchronizer's clear pin (commit ``29ca96a``) closed it. The
release run from a fresh clone of commit ``f69a26b``, with ``--release`` at
both levels, passes the partition; the top passes every check but the die
goal, which stands on ``signoff/pending``. Its hold column is sign-off's
hold figure, the removal check in ``shift`` at FF; hold in ``func`` at FF is
+13.8 ps.

R29 judges the top bench's ``reset_spacing`` run with its second core reset
after the second ``pclk`` edge (the row of commit ``38a116a``), where a
write that ended with ``apb_pslverr`` took effect, and states the spacing
of core resets instead of changing the RTL. The release run from a fresh
clone of commit ``77f2f38``, with ``--release`` at both levels, gives R28's
layouts byte for byte and R28's figures, with the bench's new run passed.
