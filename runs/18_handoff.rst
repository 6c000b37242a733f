Hand-off checks at every corner, and the release bars
=====================================================

The design is release 1.0.1's: after commit ``48bf154`` no RTL or constraint changed, and the
layout scripts only in a comment of the views' script. The clean clone of that release run
(``runs/17_release.rst``) was brought forward to commit ``936b1ae``, whose hand-off checks time
every corner, and then to ``6c5b2da`` and ``97955d2`` for the release bars. Its build folder kept
release 1.0.1's flow results and sign-off outputs; ``make handoff`` found every flow stage's
inputs unchanged and wrote only the views again. Nothing else ran on the machine during these
steps.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``make -j 3 handoff`` on ``936b1ae``
     - views written again from the commit, byte for byte those of release 1.0.1; LEF against
       DEF 0 differences; black box against flat 0 differences in both modes at SS, TT and FF,
       reset pins and forwarded clocks included; plain timer on the hand-off folder alone in both
       modes at SS, TT and FF, port slacks within 0.01 ps of sign-off's of the same corner;
       manifest of 77 files, 76 built at ``936b1ae`` and the copy of the integration note at
       ``0ffd86b``, the last commit that changed it
     - 3,442 s, up to 8.6 GB in use on the machine (sampled every 20 s)
   * - functional view at SS written with the constraints' driving cells
     - the same bytes as the view written without them (``rbt_SS.lib``) once the library name
       that the trial gave it is set back
     - 64 s
   * - ``make signoff SIGNOFF_BARS=--release`` on ``6c5b2da``
     - SIGNOFF ERROR: sign-off refuses ``--record`` beside ``--release``; own checks all PASS
     - 125 s
   * - ``make signoff SIGNOFF_BARS=--release`` on ``97955d2``, without ``--record``
     - own checks all PASS; SIGNOFF PASS under the release bars, 29 passed
     - 8,251 s, up to 29.1 GB in use on the machine (sampled every 20 s)

A clean clone of ``2fd5f18``, whose CI steps are those of release 1.0.1, ran ``.ci/run`` with an
empty HOME in 1,861 s (31 min 1 s), all eleven steps passing: flow 327 s, then sign-off's slack
and electrical checks 1,531 s, its placement to antenna checks 1,013 s and its early check 778 s
beside the GDS and the own checks; function 428 s from the start. Up to 24.1 GB were in use on
the machine. The same steps took 1,798 s in the trial of release 1.0.1, so CI stands at its
30-minute aim, a minute either side.

Excerpts of the hand-off reports are in ``runs/handoff/handoff_corners.txt``. The comparisons
were seen to fail on bad inputs: the FF session against sign-off's SS figures (4,123 differences),
and the black box on a flat arrival of ``clk_h_out`` moved by 3 ps and on a missing one.

Plain timer on the hand-off folder
----------------------------------

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - budgets equal to sign-off's
     - port checks against sign-off's same path
     - input checks bounded by sign-off's register slack
     - largest difference
     - worst port setup / hold slack
   * - functional
     - SS
     - 4,462 of 4,462
     - 4,065
     - 198
     - 0.01 ps
     - 14.56 / 68.25 ps
   * - functional
     - TT
     - 4,462 of 4,462
     - 4,074
     - 189
     - 0.01 ps
     - 116.22 / 38.05 ps
   * - functional
     - FF
     - 4,462 of 4,462
     - 4,074
     - 189
     - 0.01 ps
     - 161.55 / 16.73 ps
   * - shift
     - SS
     - 4,496 of 4,496
     - 4,117
     - 180
     - 0.01 ps
     - 503.64 / 47.60 ps
   * - shift
     - TT
     - 4,496 of 4,496
     - 4,119
     - 178
     - 0.01 ps
     - 560.28 / 24.84 ps
   * - shift
     - FF
     - 4,496 of 4,496
     - 4,129
     - 168
     - 0.01 ps
     - 591.02 / 9.23 ps

Each session opened 37 files, none outside the hand-off folder but the timer's own runtime.

Black box against flat
----------------------

.. list-table::
   :header-rows: 1

   * - mode
     - ports timed
     - largest port difference SS / TT / FF
     - largest forwarded-clock difference SS / TT / FF
   * - functional
     - 2,133
     - 0.7 / 0.6 / 0.4 ps
     - 0.4 / 0.2 / 0.2 ps
   * - shift
     - 2,150
     - 0.9 / 1.0 / 0.5 ps
     - 0.6 / 0.4 / 0.4 ps

The reset pins, timed on the comparison's own 300 ps budget against the root clock, agree to
0.0 ps at every corner. Neither run times ``scan_mode`` (case analysis in both modes),
``scan_en`` and ``scan_in`` in functional mode, or the unused port bits.

Release bars
------------

The whole sign-off with the release bars (``--release``, nothing may be open) judged the build
of release 1.0.1 with the configuration of ``97955d2``. Since 1.0.1 the constraints, RTL, bench,
sign-off configuration and flow are unchanged but for the bench's notes, a comment in the views'
script and the row that release 1.0.1 added to ``runs/signoff.csv``. Its figures were compared with ``runs/signoff.csv`` (the
record check, 21 of 21 within 2%) and not written::

   SIGNOFF PASS rbt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: bench_rx_beats_per_kcycle=970 bench_hit_pieces_per_kcycle=2000
   bench_random_page_pieces_per_kcycle=2000 bench_sustained_hit_pieces_per_kcycle=500
   bench_hit_latency_cycles=12 bench_lane_host_beats_per_kcycle=500 synth_cells=98619
   die_area_um2=80127 ... power_mw=203.49 period_ns=0.6667 setup_slack_ns=0.013568
   hold_slack_ns=0.009231 timed_endpoints=1.5981e+05 exceptions=8
   signoff: 8131 s, up to 29132 MB in use on the machine (sampled every 20 s)

``report.json`` marks the run as a release run. Mutants 30 of 30 (2 more proved equivalent) and
19 of 20 in control logic, the survivor being mutant 101; coverage 99.3% of lines and 98.6% of
branches; IR drop 1.49% on VDD and 1.64% on VSS; DRC clean on the 164 windows drawn. Every
figure equals release 1.0.1's.
