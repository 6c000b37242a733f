Timing correlation, scan enable slew and the routed ECO
=======================================================

Same RTL as the second routed run (BANKS 4, lean). The flow's own extracted setup figure read
-6.0 ps on the routed database, where sign-off read -92.7 ps on the same DEF. One failing
path was traced through both, and what the repair stages time against was then changed.

Correlation
-----------

The finish stage extracted the routed wires but never handed them to the timer, which only takes
an extraction through a SPEF file. Its figures were timed with no wire load at all. The derates
were not the cause: the functional SDC carries the 5% OCV and the 10% macro derates, and the flow
reads it in every stage. The corners were not the cause either: the routed database timed at FF
with only the fast corner loaded and with both corners loaded gave the same hold (3.6 ps worst).

The path is ``u_xlate.g_bank[0].u_bank.read_set_q[1]`` to ``u_tag_ram.u_macro/wd_in[226]`` at SS,
on the routed database of the second routed run (ps).

.. list-table::
   :header-rows: 1

   * - timed with
     - launch clock
     - data arrival
     - capture clock
     - CRPR
     - path slack
     - WNS
     - TNS (ns)
     - failing ends
   * - finish stage as it was (no wires)
     - 196.0
     - 711.4
     - 820.9
     - 11.0
     - +50.6
     - -6.0
     - -0.01
     - 3
   * - placement estimate
     - 312.8
     - 1,029.8
     - 937.6
     - 14.5
     - -147.7
     - -159.9
     - -84.2
     - 2,144
   * - global-route estimate
     -
     -
     -
     -
     - -98.4
     - -128.1
     - -61.4
     - 1,688
   * - flow extraction, read as SPEF
     - 300.3
     - 961.9
     - 925.0
     - 13.9
     - -93.0
     - -93.0
     - -31.5
     - 1,239
   * - sign-off's SPEF in a flow session
     - 304.4
     - 966.8
     - 929.9
     - 14.2
     - -92.7
     - -92.7
     - -28.7
     - 1,145
   * - sign-off
     - 306.6
     - 968.8
     - 929.9
     - 16.3
     - -92.7
     - -92.7
     - -27.4
     - 1,126

Setting the cut resistances that sign-off uses (17.2 ohm on V1 to V3, down to 6.3 on V8 and V9)
changed nothing in the flow's extraction. The estimates that the repair stages use are
pessimistic for setup. On the global-routed database the estimate read 35 ps worse than the
extraction of the same cells, and up to 74 ps worse on single ends with long wires
(``u_ats.u_inv.vpn_last`` to ``u_fmt.gear_clear``: -128.1 against -54.4). Half of that sits in
the clock trunk, whose wires the estimate gives about 17% more capacitance and twice the delay
(``clkbuf_leaf_1`` input: 39.3 ps of wire against 21.4). For hold the estimates were optimistic:
the shift hold stage left 10.0 ps at FF on estimates, and the routed database read -11.7 ps
under the same constraints once extracted.

Changes
-------

- The finish stage writes the extraction as SPEF and reads it back at SS and FF, and reports
  slew, capacitance and fanout counts beside the slacks.
- Two ECO stages on the routed database (shift constraints, then functional ones) time on the
  extraction, repair slew, setup and hold, legalize only new and changed cells, strip the wires of
  every net on a changed cell, and route those nets again with incremental global routing and the
  detailed router. A stage that finds nothing failing copies its input unchanged. A stage that
  leaves router or antenna violations stops the flow.
- Placement stored each cell's threshold voltage in the design's settings, so no repair after it
  could choose SLVT (the last routed run reported 0 Vt changes). The repair stages now clear that
  setting, and the SLVT cap is applied after each of them as before.
- The scan_en tree buffers are kept at their size. Setup repair at global route had taken two
  leaves down to BUFx2, whose 26 and 16 loads then read 0.377 ns of slew. The shift hold stage
  also runs the slew and capacitance repair, because the flow's timer skips nets that case
  analysis holds constant and sees the tree only under the shift constraints. It found 41 slew
  misses there before routing.
- The duplicate macro derate in the layout scripts is gone, so the SDC is the only source.

A wider shift hold margin was tried first (pd-1): 20 ps at the shift hold stage took 11,663 hold
buffers, against 492 at 10 ps. In that run the shift round came after the functional one and
cost 5 ps of setup (-89.7 to -94.7 ps on the flow's extraction), because every functional path
has slack to spare under the shift constraints. The margin went back to 10 ps, the ECO keeps 5 ps
on extracted wires, and the shift round now comes first. The Vt setting was cleared in the same
run (pd-2), so the two changes are not measured apart. The clock-tree repair alone went from
-117.2 to -80.0 ps on estimates with it.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - second routed run
     - ECO, shift margin 20 (pd-1)
     - ECO and Vt freedom (pd-2)
   * - sign-off setup func SS
     - -92.7 ps, 1,126 ends, -27.4 ns
     - -95.3 ps, 985 ends, -18.8 ns
     - -41.7 ps, 418 ends, -3.36 ns
   * - flow's own setup at finish
     - -6.0 ps
     - -94.7 ps
     - -43.6 ps, 550 ends, -6.15 ns
   * - sign-off hold func, worst corner
     - -1.7 ps (SS)
     - 11.5 ps (FF)
     - 9.7 ps (FF)
   * - sign-off hold shift, worst corner
     - -4.5 ps (FF), 3 ends
     - 11.5 ps (FF)
     - 9.7 ps (FF)
   * - slew over the limit
     - 44 pins
     - 0
     - 0
   * - cells, utilization
     - 127,530, 66.04%
     - 135,755, 66.95%
     - 128,832, 65.89%
   * - SLVT share
     - 21.95%
     - 20.46%
     - 14.20%
   * - router violations
     - 0
     - 0
     - 0 (both ECO rounds)

In the pd-2 run the shift round changed 8,331 cells and routed 16,131 nets again, and the
functional round 1,439 cells and 3,420 nets. The functional round took setup from -46.8 to
-43.6 ps on the flow's extraction. The clock report on the routed database passes at SS, TT and
FF (clk_core insertion 282.1 to 334.5 ps and skew 52.3 ps at SS). The floorplan check passes
(28 rules). The figures rest on the typical-only SRAM views and are estimates.

Not run: the routing, antenna and DRC checks of sign-off on the ECO layouts (the router's own
count is 0), and a run on the RTL now being changed. The worst path is now
``u_ats.u_inv.vpn_last`` to ``u_fmt.gear_clear``, 29 cells deep, with four INVx8 repeaters
(66 ps) where it crosses from the north to the formatter channel.
