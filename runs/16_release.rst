Release 1.0
===========

Commit ``39d5a45`` was cloned into an empty folder with an empty build folder and run as a new
user would: ``make``, then ``make signoff``, then ``make handoff``. Nothing else ran on the
machine during ``make signoff``.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``make`` (synthesis to GDS, 6 threads)
     - final DEF byte for byte the same as the working build of the same flow
       (md5 ``decac793``)
     - 306 s
   * - ``make signoff``, own checks
     - check-route, check-floorplan, check-floorplan-routed, check-clocks, equiv, scan-sim,
       reset-sim, clock-sim: all PASS
     - part of the line below
   * - ``make signoff``, ``signoff run signoff/rbt.toml --record -j 4``
     - SIGNOFF PASS, 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
     - 7,992 s in all
   * - ``make handoff``
     - LEF against DEF 0 differences; black box against flat at SS 0 differences over 5 ps;
       manifest of 16 files
     - 138 s

::

   SIGNOFF PASS rbt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... synth_cells=98619 die_area_um2=80127 core_area_um2=78892 cell_area_um2=20805
   wire_length_um=1.3003e+06 power_mw=203.49 period_ns=0.6667 setup_slack_ns=0.013568
   hold_slack_ns=0.009231 timed_endpoints=1.5981e+05 exceptions=8

Resources: the whole ``make signoff`` peaked at 28.9 GB of memory in use on the machine (sampled
every 30 s; the largest single process held 14.5 GB), and the build folder with every report came
to 12 GB.

CI trial
--------

A second clean clone of ``39d5a45``, with an empty HOME, ran ``.ci/run`` alone on the machine:
ci: 10 passed, 0 failed, in 40 minutes (2,392 s), with up to 21 GB of memory in use on the machine
(10.7 GB in its largest process).

::

   PASS flow 317 s
   PASS route 3 s
   PASS floorplan 12 s
   PASS clocks 58 s
   PASS equiv 74 s
   PASS scan 9 s
   PASS layout 190 s
   PASS function 609 s
   PASS early 367 s
   PASS routed 2070 s

The routed step (sign-off's slack, routing, antenna and electrical checks on the final DEF) takes
most of it, so CI stays over its 30-minute aim.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup, func, SS / TT / FF
     - +13.6 / +116.2 / +161.6 ps
   * - setup, shift, SS
     - +503.6 ps
   * - hold, SS / TT / FF, worst of both modes
     - +27.5 / +16.4 / +9.2 ps
   * - power, workload run at TT
     - 203.5 mW
   * - static IR drop
     - 1.49% VDD, 1.64% VSS
   * - port skew, worst in func
     - 12.9 ps (clk_q), limits 33 to 133 ps
   * - clock slew, worst
     - 45.1 ps (limit 60)
   * - DRC
     - clean on 164 of 816 windows; 81,585 markers in 13 rules that stock blocks break, not judged
   * - LVS
     - metal traced to the cells' pins (the kit has no LVS deck), 0 opens, 0 shorts
   * - coverage
     - 99.3% of lines, 98.6% of branches
   * - mutants
     - 30 of 30 (2 more proved equivalent), 19 of 20 control
   * - own clock report, clk_core insertion SS / TT / FF
     - 277.5 to 320.5 / 214.5 to 252.8 / 177.1 to 218.3 ps, skew 43.0 / 38.3 / 41.1 ps
   * - own clock report, clk_h and clk_q insertion SS
     - 289.3 to 306.6 and 282.0 to 308.1 ps
   * - own clock report, crossings, worst
     - 24.8 ps (clk_core to clk_q, SS)
   * - clk_h_out, clk_q_out latency from clk_core, SS / TT / FF (no derate)
     - see ``runs/clocks/clock_latency.txt``

The tables of the own clock report and the clock latency file are in ``runs/clocks/``, the pin
summary in ``runs/handoff/``. Sign-off's figures are in ``runs/signoff.csv``.

Not checked
-----------

- The hand-off manifest names the commit as ``39d5a45+changes``, because the run itself rewrites
  the records in ``runs/`` (``--record`` and the clock reports) before the manifest is written.
- The black box was timed against the flat design at SS only; TT, FF and shift mode were not
  compared.
- The clock test ran on the routed netlist without delays, since the simulator takes none
  without SDF; the clock report stands for the alignment in time.
