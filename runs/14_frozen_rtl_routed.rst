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
(``OSError: [Errno 28] No space left on device`` in the routing and DRC checks). Old build
folders were removed and the run was started again from a clean clone of 1221e44, with
``--record``. It took 2 hours 20 minutes at four jobs and ended:

::

   SIGNOFF PASS rbt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... synth_cells=98214 ... power_mw=205.46 period_ns=0.6667
   setup_slack_ns=0.00562 hold_slack_ns=0.009149 timed_endpoints=1.5981e+05 exceptions=8

Mutants 26 of 30 (2 more proved equivalent) and 18 of 20, coverage 99.3% of lines and 98.5%
of branches, IR drop 1.44% on VDD and 1.72% on VSS, DRC clean on the 164 windows that
sign-off drew (86,582 markers in 13 rules that stock blocks also break were not judged),
clock skew 46.9 ps and port skew 25.9 ps. Setup has 5.6 ps to spare at SS, so a small change
can lose it.
