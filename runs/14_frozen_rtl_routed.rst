Frozen RTL, routed, and its whole sign-off run
==============================================

The RTL of 1d5fb7b (pipelined fill write, walk apply cycle, staged stale marks, per-bank
admission) went through the flow of 34c4bf3 at 6 threads: synthesis to GDS in about six
minutes. A second build from the same commit gave a byte-identical final DEF, and that DEF
equals the copy that sign-off took at the start of its run.

.. list-table::
   :header-rows: 1

   * - figure
     - second routed run (run 10)
     - ECO flow on the old RTL (run 12)
     - frozen RTL
   * - synthesized cells, registers
     - 94,149, 28,251
     - 94,149, 28,251
     - 98,236, 29,998
   * - instances (cells, taps, macros)
     - 131,761
     - 128,832 cells
     - 143,805 (140,159, 3,624, 22)
   * - utilization, SLVT share
     - 66.0%, 22.0%
     - 65.9%, 14.2%
     - 66.4%, 13.8%
   * - sign-off setup func SS, TT, FF (ps)
     - -92.7, +55.9, +114.8
     - -41.7 at SS
     - +5.6, +112.6, +162.1
   * - sign-off hold, worst (ps)
     - -4.5 (shift FF)
     - +9.7 (FF)
     - +9.1 (FF, both modes)
   * - slew violations
     - 44
     - 0
     - 0
   * - router, antenna violations
     - 0, 0
     - 0, 0
     - 0, 0 (both ECO stages too)

The die grew to 239.3 by 334.8 um with the larger netlist at the same 62% sizing. The own
checks on the routed database pass except the channel density (75.7% in the densest macro
channel, against the 70% it was sized for), which is on the pending list: clock report at SS,
TT and FF (clk_core 295 to 345 ps at SS, skew 49.9 ps, crossings at most 34.9 ps),
equivalence to the RTL (57 s), scan shift through the 16 chains (2,232 shifts), the
four-state reset simulation and the forwarded-clock alignment on the RTL and the netlist.

The first whole sign-off run on this layout stopped after 56 minutes when the disk filled up
(``OSError: [Errno 28] No space left on device`` in the routing and DRC checks); old build
folders were removed and the run was started again from a clean clone of 1221e44. Its checks
that had finished at the time of writing all passed: lock, size, structure, design, equiv,
rtl, crossings, grid, lvs, bench, placement, coverage, gatesim, corners, parasitics, slack (36
of 36), electrical (13 of 13), drc (164 windows clean) and mutants (the main draw with 26 of
30 at the bar on the bench of 1221e44). The interrupted run had also passed power and ir (1.72% on
the worse rail).
