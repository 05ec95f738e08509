========================================
R21 Corner order of the hand-off views
========================================

Commit ``63c1e0b`` gave the hand-off check a rule on the timing models: each
clock arc of a level's three models (every output's clock-to-output arc and
the clock ports' tree latencies, read at the smallest slew and load of each
table) must be faster at FF than at TT, and at TT than at SS. A model
written with several corners loaded in one session gets the slow corner's
delays at the fast one, which hides hold misses at the top. The views are
written one corner a session (``flow/views/timing.tcl``); this run shows
that the check holds them to it.

On that commit, in the repository's own build, whose final DEF files are
those of release run R20 (top of release 1.1: SHA-256 ``4281fad6b6b2...``,
release 1.0: ``a4dcbba7d82c...``), the following ran in this order:
``make handoff_check_bad``, ``make handoff HO_TOP=build/classifier``
(release 1.0 top) and ``make handoff`` (release 1.1 top). Each handoff
wrote the top's three timing models again, one session a corner, and
copied the partition's. No layout was made, so this run has no picture.

1 Results
=========

Both hand-offs passed every file and the corner order, as the check's
last lines show (release 1.0 first, then release 1.1)::

   handoff_check bloom_bank: PASS (12 files, ports clk probe_data filter_valid hit_data ctl_rdata scan_out, 320 clock arcs faster at FF than TT than SS)
   handoff_check classifier: PASS (11 files, ports clk pclk hdr_data res_data apb_prdata scan_out, 448 clock arcs faster at FF than TT than SS)
   handoff_check bloom_bank: PASS (12 files, ports clk probe_data filter_valid hit_data ctl_rdata scan_out, 320 clock arcs faster at FF than TT than SS)
   handoff_check classifier: PASS (11 files, ports clk pclk hdr_data res_data apb_prdata scan_out, 448 clock arcs faster at FF than TT than SS)

The bad case, a fast model that carries the slow model's delays beside a
whole slow and a whole typical model, failed on the fast model alone::

   handoff_check bloom_bank: FAIL build/handoff/bad/corners/bloom_bank_FF.lib: 12 of 12 clock arcs not faster than at TT, first clk max_clock_tree_path cell_fall 295.2 against 213.2
   handoff_check bloom_bank: FAIL (1 of 3 files)

The clock tree latencies of the release 1.1 views, read from the same
tables (ps, rising input), are listed below. The closest pair of corners is
the top's ``pclk`` minimum latency, 36.5 ps at TT against 30.1 ps at FF.

============== ================ ======= ======= =======
Level          Arc              SS      TT      FF
============== ================ ======= ======= =======
``bloom_bank`` ``clk`` minimum  203.2   150.3   118.5
``bloom_bank`` ``clk`` maximum  267.8   200.3   161.5
``classifier`` ``clk`` minimum  398.0   306.3   253.6
``classifier`` ``clk`` maximum  573.7   429.6   348.8
``classifier`` ``pclk`` minimum 47.8    36.5    30.1
``classifier`` ``pclk`` maximum 52.8    40.4    33.3
============== ================ ======= ======= =======

2 Not done
==========

The check compares corners; it does not judge the models' delays against
sign-off's timing of the same layout, nor the arcs other than clock arcs
(setup and hold constraints at the inputs).
