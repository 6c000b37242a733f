Runs
====

Each row is one run of the flow at full size on the RTL of its day, at the SS
corner (0.63 V, 100 C) with clk_core at 666.7 ps. The slacks rest on
estimated wires and on the typical-only SRAM views derated by 10%, so they are
estimates. Up to the clock-tree trial the overflow column gives the
placement's routability check. For routed runs WNS, TNS and hold are
sign-off's own (``signoff run ... --only slack,electrical``), the overflow is
the global router's count of gcell edges over the adjusted capacity, and DRC
is the router's violation count. Times are in ps, TNS in ns, areas in um²
(cells, then macros).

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
   * - `well taps <08_well_taps.rst>`_
     - BANKS 4
     - placement
     - 
     - 
     - 
     - none
     - not routed
     - 12,771 taps down to 4,209
   * - `first routed run <09_first_route.rst>`_
     - BANKS 4, lean
     - GDS
     - -70.0
     - -10.6
     - -70.0 (shift), -2.0 (func)
     - 18 edges, no track short
     - 0
     - 19,880 + 30,707, 65.7%, 129,439 instances
   * - `second routed run <10_second_route.rst>`_
     - BANKS 4, lean
     - GDS
     - -92.7
     - -27.4
     - -4.5 (shift), -1.7 (func)
     - 31 edges, no track short
     - 0
     - 20,127 + 30,707, 66.0%, 131,761 instances
   * - `first whole sign-off run <11_first_signoff.rst>`_
     - BANKS 4, lean
     - whole sign-off on run 10
     - -92.7
     - -27.4
     - -4.5 (shift FF), -1.7 (func SS)
     - as run 10
     - 0 router, 340 deck markers
     - as run 10
   * - `correlation and routed ECO <12_correlation_and_eco.rst>`_
     - BANKS 4, lean
     - GDS
     - -41.7
     - -3.36
     - +9.7 (FF, both modes)
     - not recorded
     - 0
     - 65.9%, 128,832 cells
   * - `power grid variants <13_power_grid_drc.rst>`_
     - BANKS 4, lean
     - GDS, DRC and IR only
     - 
     - 
     - 
     - 
     - 0 router, 0 deck markers on the chosen grid
     - 
   * - `frozen RTL, routed <14_frozen_rtl_routed.rst>`_
     - BANKS 4, frozen at 1d5fb7b
     - GDS, whole sign-off
     - +5.6
     - 0
     - +9.1 (FF, both modes)
     - 9 edges over the adjusted capacity
     - 0 router violations
     - 21,561 + 30,707, 66.4%, 143,805 instances
   * - `worst paths and channels <15_worst_paths_and_channels.rst>`_
     - BANKS 4, 1d5fb7b without the unread byte enables
     - GDS, sign-off slack and electrical
     - +13.6
     - 0
     - +9.2 (FF)
     - not recorded
     - 0 router violations
     - 20,806 + 30,707, 65.4%, 139,775 instances
   * - `release 1.0 <16_release.rst>`_
     - BANKS 4, release commit 39d5a45
     - GDS, whole sign-off, hand-off
     - +13.6
     - 0
     - +9.2 (FF, both modes)
     - not recorded
     - 0 router violations
     - 20,806 + 30,707, 65.4%, 139,775 instances
   * - `release 1.0.1 <17_release.rst>`_
     - BANKS 4, release commit 48bf154
     - GDS, whole sign-off, hand-off with its new checks
     - +13.6
     - 0
     - +9.2 (FF, both modes)
     - not recorded
     - 0 router violations
     - 20,806 + 30,707, 65.4%, 139,775 instances (final DEF as in 1.0)
   * - `hand-off at every corner <18_handoff.rst>`_
     - BANKS 4, release 1.0.1's
     - hand-off checks at SS, TT and FF and the release bars, on the build of 1.0.1
     - +13.6
     - 0
     - +9.2 (FF, both modes)
     - not recorded
     - 0 router violations
     - as release 1.0.1

   * - `register gates <19_register_gates.rst>`_
     - 1.1, register clock gates
     - synthesis and trial placements
     - see record
     - see record
     - not timed
     - not routed
     - not routed
     - 95,033 cells synthesized (99,697 before)
   * - `chain order and hold <21_chain_order_and_hold.rst>`_
     - 1.1, macro gates only
     - GDS, sign-off slack
     - +19.1
     - 0
     - +6.6 (FF)
     - not recorded
     - 0 router violations
     - 64.2%, 119,569 cells, 4,524 hold cells
   * - `power recovery, step a <24_power_recovery.rst>`_
     - 1.1, macro gates
     - GDS, sign-off power
     - +10.0 (flow)
     - 0
     - +10.2 (flow)
     - not recorded
     - 0 router violations
     - 20,780 + 30,707, 65.4%, 120.0 mW
   * - `power recovery, step b <24_power_recovery.rst>`_
     - 1.1, with register gates
     - GDS, sign-off power
     - +4.6 (flow)
     - 0
     - +10.0 (flow)
     - not recorded
     - 0 router violations
     - 19,472 + 30,707, 63.7%, 105.1 mW
   * - `whole sign-off of 1.1 work <25_signoff_1_1.rst>`_
     - 1.1, layout of 1f1190e
     - GDS, whole sign-off (OPEN, setup goal)
     - +1.6
     - 0
     - +7.0 (FF)
     - not recorded
     - 0 router violations
     - 19,622 + 30,707, 63.9%, 105.2 mW, IR 1.41%
   * - `power recovery, step d <24_power_recovery.rst>`_
     - 1.1, commit 8436a68
     - GDS, sign-off power and slack
     - +11.5
     - 0
     - +7.0 (FF)
     - not recorded
     - 0 router violations
     - 19,622 + 30,707, 63.9%, 105.2 mW
   * - `power recovery, step c <24_power_recovery.rst>`_
     - 1.1, commit 1f1190e
     - GDS, sign-off power, slack and electrical
     - +1.6
     - 0
     - +7.0 (FF)
     - not recorded
     - 0 router violations
     - 19,622 + 30,707, 63.9%, 105.2 mW
   * - `whole sign-off, clean clone <26_pins_and_extraction.rst>`_
     - 1.1, commit a76e57f (moved pins)
     - GDS, whole sign-off (PASS), hand-off
     - +11.5
     - 0
     - +7.0 (FF)
     - not recorded
     - 0 router violations
     - 19,622 + 30,707, 63.9%, 105.2 mW, IR 1.41%
   * - `pins at 1.0.1's places <26_pins_and_extraction.rst>`_
     - 1.1, commit fe2229d
     - GDS, sign-off slack
     - +3.2
     - 0
     - +0.4 (FF)
     - not recorded
     - 0 router violations
     - 19,556 + 30,707, 63.9%
   * - `flow on sign-off's extraction <26_pins_and_extraction.rst>`_
     - 1.1, commit 514043e
     - GDS, sign-off slack, power, electrical
     - +9.0
     - 0
     - +0.4 (FF)
     - not recorded
     - 0 router violations
     - 19,572 + 30,707, 63.9%
   * - `root mux inverter <26_pins_and_extraction.rst>`_
     - 1.1, commit 616a592
     - GDS, sign-off slack, power, electrical
     - +10.6
     - 0
     - -1.0 (FF, shift)
     - not recorded
     - 0 router violations
     - 19,598 + 30,707, 63.9%, 105.0 mW
   * - `input budgets on extracted arrivals, clk_core skew <27_hold_budgets_and_skew.rst>`_
     - 1.1, commit 8d7201c (clean clone of b4f5eb6)
     - GDS, whole sign-off (SIGNOFF PASS), hand-off
     - +10.5
     - 0
     - +10.3 (FF)
     - not recorded
     - 0 router violations
     - 19,592 + 30,707, 63.9%, 104.9 mW
   * - `RTL repair <29_rtl_repair.rst>`_
     - 1.1 repaired, commit 87dd24b (clean clone of cc4b76f)
     - GDS, whole sign-off (SIGNOFF PASS), hand-off
     - +11.0
     - 0
     - +10.7 (FF)
     - not recorded
     - 0 router violations
     - 19,501 + 30,707, 63.8%, 105.0 mW
   * - `staging check, one cycle <30_staging_check.rst>`_
     - 1.1 with a single-cycle staging check (not committed)
     - detailed route, stopped (setup missed on the check's path)
     - -148.5 (flow)
     - not recorded
     - +6.2 (flow)
     - not recorded
     - not recorded
     - 19,823 + 30,707
   * - `staging check, pipelined <30_staging_check.rst>`_
     - 1.1, commit c436f80, flow of 76112f6
     - GDS, clock report failed (clk_core 385.8 ps at SS)
     - +11.0 (flow)
     - 0
     - +11.0 (flow)
     - not recorded
     - 0 router violations
     - 19,834 + 30,707
   * - `staging check, root buffer <30_staging_check.rst>`_
     - 1.1, commit c436f80 (clean clone of 9641406)
     - GDS, whole sign-off (SIGNOFF PASS), hand-off
     - +11.1
     - 0
     - +10.5 (FF)
     - not recorded
     - 0 router violations
     - 19,820 + 30,707, 64.2%, 105.3 mW

The pictures are of the layout of release 1.1 with the pins at their 1.0.1 places (BANKS 4,
die 239.3 by 334.8 um): placed.png after placement of the RTL of commit c436f80, and
layout.png after routing it (build of 9641406), without the supply mesh and fill. Release 1.0.1's pictures are at its commit. The fourth staging macro of each group stands
south of the east columns, because columns of four do not fit the core height.
