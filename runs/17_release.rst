Release 1.0.1
=============

Commit ``48bf154`` was cloned into an empty folder with an empty build folder and run as a new
user would: ``make``, then ``make signoff``, then ``make -j 2 handoff``. Nothing else ran on the
machine during these steps.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``make`` (synthesis to GDS, 6 threads)
     - final DEF byte for byte that of release 1.0 (md5 ``decac793``)
     - 373 s
   * - ``make signoff``, own checks
     - check-route, check-floorplan, check-floorplan-routed, check-clocks, equiv, scan-sim,
       reset-sim, clock-sim: all PASS
     - part of the line below
   * - ``make signoff``, ``signoff run signoff/rbt.toml --record -j 4``
     - SIGNOFF PASS, 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
     - 8,185 s in all
   * - ``make -j 2 handoff``
     - LEF against DEF 0 differences; black box against flat 0 differences in both modes at SS,
       TT and FF (worst 1.0 ps); hand-off SDCs: every budget and reference pin equal to sign-off's
       effective SDC at every corner; plain timer on the hand-off folder alone, port slacks within
       0.01 ps of sign-off's in both modes; manifest of 23 files, every one at ``48bf154``
     - 1,962 s

::

   SIGNOFF PASS rbt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_rx_beats_per_kcycle=970 bench_hit_pieces_per_kcycle=2000
   bench_random_page_pieces_per_kcycle=2000 bench_sustained_hit_pieces_per_kcycle=500
   bench_hit_latency_cycles=12 bench_lane_host_beats_per_kcycle=500 synth_cells=98619
   die_area_um2=80127 ... power_mw=203.49 period_ns=0.6667 setup_slack_ns=0.013568
   hold_slack_ns=0.009231 timed_endpoints=1.5981e+05 exceptions=8

``--record`` added one row to ``runs/signoff.csv``, ``bench_lane_host_beats_per_kcycle`` 500, and
left every other figure as release 1.0 recorded it. Mutants: 30 of 30 caught (2 more proved
equivalent), control 19 of 20, the survivor being mutant 101 (``cmd_recent``). Coverage 99.3% of
lines and 98.6% of branches. IR drop 1.49% on VDD and 1.64% on VSS.

Resources: the largest single process of ``make signoff`` held 18.5 GB; the machine's total was
not sampled in this run.

Against release 1.0, the GDS differs only in the write times of its library and structure
records, and the SPEF only in its ``*DATE`` line; the netlist, LEF, DEF and database are the same
bytes. The Liberty views and SPEF differ from 1.0's by design: they now rest on OpenROAD's
extraction, as sign-off's do.

Hand-off checks
---------------

.. list-table::
   :header-rows: 1

   * - check
     - functional
     - shift
   * - black box against flat, ports timed; worst difference SS / TT / FF
     - 2,130; 0.7 / 0.6 / 0.4 ps
     - 2,147; 0.9 / 1.0 / 0.5 ps
   * - hand-off SDC budgets equal to sign-off's, at each of SS, TT and FF
     - 4,462 of 4,462
     - 4,496 of 4,496
   * - plain timer at SS: port checks on the same path as sign-off's figure
     - 4,065, within 0.01 ps
     - 4,117, within 0.01 ps
   * - plain timer at SS: input checks bounded by sign-off's register slack
     - 198
     - 180
   * - files that the plain timer opened, none outside the hand-off folder but its runtime
     - 37
     - 37

Excerpts of the reports are in ``runs/handoff/handoff_check.txt``.

CI trial
--------

A second clean clone (commit ``3c7486b``, which adds only documents to ``48bf154``), with an empty
HOME, ran ``.ci/run`` alone on the machine: ci: 11 passed, 0 failed, in 29 min 58 s (1,798 s,
the package install included), against 40 minutes for 1.0. Memory in use on the machine reached
24.2 GB (sampled every 30 s; 10.7 GB in the largest process).

::

   PASS flow 303 s
   PASS gds 21 s
   PASS route 4 s
   PASS floorplan 10 s
   PASS clocks 35 s
   PASS function 410 s
   PASS equiv 67 s
   PASS scan 8 s
   PASS early 715 s
   PASS layout 926 s
   PASS timing 1491 s

The timing step (sign-off's slack and electrical checks on the final DEF) sets the time: the flow,
then 1,491 s, with the other steps beside it. It meets the 30-minute aim by two seconds, so a
slower machine or a larger design will pass it.

Not checked
-----------

- The plain timer times the hand-off constraints at SS only; at TT and FF the hand-off SDCs are
  compared with sign-off's effective SDC budget by budget, not timed.
- The black box compares the data ports; the reset pins, ``scan_mode`` and the forwarded clocks
  are not among them.
- The coupling of top wires in the channels that the LEF leaves open is in neither the block's
  SPEF nor its Liberty views.
- The manifest does not list the Liberty copies in ``liberty/`` that the plain timer reads; they
  are made by ``make handoff`` from the kit's files.
- The clock test ran on the routed netlist without delays, since the simulator takes none
  without SDF; the clock report stands for the alignment in time.
