Runs
====

Each row is one run of the flow at full size on the RTL of its day, at the SS
corner (0.63 V, 100 C) with clk_core at 666.7 ps. The slacks rest on
estimated wires and on the typical-only SRAM views derated by 10%, so they are
estimates. No run has been routed yet, so the router's overflow and DRC count
are not known; the overflow column gives the placement's routability check.
Times are in ps, TNS in ns, areas in um² (cells, then macros).

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
   * - `first synthesis <01_first_synthesis.rst>`_
     - BANKS 8
     - synthesis
     - -1,021.6 (estimate of synthesis)
     - -12,275
     - not timed
     - not placed
     - not routed
     - 27,465 + 42,166 (Liberty areas)
   * - `SLVT cap <02_slvt_cap.rst>`_, before
     - BANKS 8
     - placement
     - -681.7
     - -6,432
     - -9.4
     - none
     - not routed
     - 64.6% utilization, 45.4% SLVT
   * - `SLVT cap <02_slvt_cap.rst>`_, after
     - BANKS 8
     - placement
     - -654.8
     - -7,032
     - -6.9
     - none
     - not routed
     - 65.0% utilization, 34.0% SLVT
   * - `macro clock branches <03_macro_clock_branches.rst>`_
     - BANKS 8
     - clock-tree trial
     - -814.0
     - -8,771
     - -74.0
     - none
     - not routed
     - 65.0% utilization
   * - `scan enable tree <04_scan_enable_tree.rst>`_
     - BANKS 4
     - placement
     - -177.6
     - -181.6
     - -6.5
     - none
     - not routed
     - 63.3% utilization
   * - `clock-tree trial <05_clock_tree_trial.rst>`_
     - BANKS 4
     - clock-tree trial
     - -199.1
     - -252.7
     - -75.9
     - none
     - not routed
     - 23,571 + 30,707, 64.0% utilization
   * - `floorplan check on a spoiled layout <06_floorplan_check_fails.rst>`_
     - BANKS 4
     - check only
     - 
     - 
     - 
     - 
     - 
     - 

The picture (placed.png) is of the placed database in the build when these
notes were written (BANKS 4, die 236.7 by 330.5 um). It comes from a later
floorplan than the runs above, with the fourth staging macro of each group
south of the east columns.
