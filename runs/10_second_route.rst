Second routed run: port buffers and shift hold
==============================================

Same RTL as the first routed run (94,149 synthesized cells), with port buffers on every
switching port, a hold repair in shift mode, and BUFx8 in the scan_en tree. The whole flow,
synthesis to GDS, took 3 minutes on 8 threads.

.. list-table::
   :header-rows: 1

   * - figure
     - first routed run
     - second routed run
   * - instances at routing (cells, taps, macros)
     - 129,439
     - 131,761 (127,530, 4,209, 22)
   * - cell area, utilization
     - 19,880 um², 65.7%
     - 20,127 um², 66.0%
   * - SLVT share
     - 20.7%
     - 22.0%
   * - global-route overflow
     - 18 edges over the adjusted capacity, none over the tracks
     - 31 edges over the adjusted capacity, none over the tracks
   * - router violations, antenna violations
     - 0, 0
     - 0, 0
   * - sign-off setup func SS
     - -70.0 ps, 721 endpoints, -10.6 ns
     - -92.7 ps, 1,126 endpoints, -27.4 ns
   * - sign-off hold func (SS, FF)
     - -0.1 ps, -2.0 ps
     - -1.7 ps, met
   * - sign-off hold shift (worst corner)
     - -70.0 ps, 16 endpoints
     - -4.5 ps, 3 endpoints
   * - port buffers
     - 167 ports without one
     - pass
   * - slew over the limit
     - 48 pins, scan_en tree inputs
     - 44 pins, scan_en tree leaves (SE pins)

Clock report on the clock tree stage: clk_core insertion 292.7 to 334.8 ps (skew 42.1), macros
301.8 to 312.9 ps, clk_h 299.5 to 320.6 ps, clk_q 302.7 to 312.9 ps, every crossing within
26.1 ps. It has not been run on the routed database yet.

Setup is limited by logic depth in the RTL, not by the layout. The failing endpoints by unit,
from sign-off's timing at SS:

.. list-table::
   :header-rows: 1

   * - from, to
     - worst (ps)
     - endpoints
     - worst path
   * - u_xlate bank, same bank
     - -92.7
     - 605
     - ``read_set_q[1]`` to the tag and data macros' ``wd_in`` (fill read-modify-write)
   * - u_xlate, u_miss
     - -76.8
     - 393
     - ``walk_state_q[0]`` to ``u_miss.state_q[0][1]``
   * - u_stage, u_stage
     - -65.3
     - 7
     - ``g_free[1].u_free.count[1]`` to ``result[32]``
   * - u_xlate, u_xlate
     - -63.2
     - 37
     - ``head_bank_q[0]`` to ``slot_count_q[8]``
   * - u_ats.u_inv, u_fmt
     - -58.8
     - 7
     - ``vpn_last[3]`` to ``gear_clear``
   * - u_fmt, u_fmt
     - -55.3
     - 5
     - ``entry_vpn[0]`` to ``cancel_pending[2]``
   * - u_xlate, u_xlate queue
     - -44.3
     - 9
     - ``head_bank_q[0]`` to ``g_bank[3].u_queue.count_q[1]``
   * - u_miss, u_miss
     - -39.5
     - 16
     - ``cpl_q[46]`` to a miss-entry clock-gate enable

The fill write path runs 22 cells from ``read_set_q`` to the macro, and four hold buffers
(about 130 ps) sit on it, because the same ``wd_in`` pins also have a short path that needs
the macro's 50 ps of hold. A register in front of the macros' write data takes both away. The
walk-to-miss and head-bank paths are 15 to 20 cells of control logic each.

Still open: the scan_en leaves drive 32 SE pins each (fanout 16 is the next try), three shift
hold ends and one functional hold end lost their few ps in detailed routing, and the clock
report and the flow's own timing have not been held against the routed database. The flow's
extracted setup (-6.0 ps at SS) reads far better than sign-off's, so the finish stage's figures
are not used for decisions.
