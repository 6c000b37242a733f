First routed run
================

This run took the lean RTL (94,149 synthesized cells, 28,251 registers) through the new stages
after the clock tree: repair at SS and FF, global route with repair on the routed wires,
detailed route on M2 to M7, the antenna check, fill, the final DEF and the GDS. Each stage took
under two minutes on 8 threads, and detailed routing 14 s.

.. list-table::
   :header-rows: 1

   * - stage
     - instances
     - setup WNS
     - setup TNS
     - hold WNS (FF)
     - utilization
   * - placement
     - 109,617
     - -202.0
     - -215.1
     - -6.6 (SS)
     - 63.3%
   * - clock tree
     - 110,912
     - -383.1
     - -314.6
     - -60.3 (SS)
     - 63.7%
   * - repair behind the tree
     - 121,863
     - -122.1
     - -59.0
     - 1.0
     - 64.7%
   * - global route and repair
     - 129,439
     - -129.3
     - -29.7
     - 6.5
     - 65.7%
   * - detailed route
     - 129,439
     - -109.9
     - -56.3
     - -6.1
     - 65.7%

Global routing closed: 18 gcell edges lay over the adjusted capacity, all with free tracks
left (GRT-9010). The router finished with 0 violations, and ``check_antennas`` found none, as
the technology LEF has no antenna rules. The GDS merge found a layout for every cell but the
three fake memories, which the kit ships without one and which stay empty cells.

Sign-off's slack and electrical checks on this database::

    fail setup/func/SS: -0.069966 ns, u_ats.u_inv.vpn_last[3]$_SDFFE_PP0P_/QN to u_fmt.gear_clear$_SDFFE_PP0P_/D;
         721 of 59994 endpoints miss, by 10.57 ns in all
    fail hold/func/FF: -0.00197 ns, u_xlate.g_bank[0].u_queue.walked_q[1]$_SDFFE_PP0P_/QN to
         u_stage.queue_valid[9]$_SDFFE_PP0P_/SI; 2 of 59991 endpoints miss
    fail hold/shift/SS: -0.070025 ns, scan_in[9] to u_split.bus_beat[453]$_DFF_P_/SI; 16 of 88389 endpoints miss
    fail slew/func/SS: 48 pins over; worst scan_en_buffer_0_856/A 0.3749 ns (at most 0.32)
    fail port_buffers: 167 ports meet logic with no buffer or pad between: ats_rsp_data[0], ...

Causes and fixes, all taken into the next run:

- Shift hold. The functional constraints hold scan_en at 0, so the chain heads behind the
  scan_in pins got no hold repair. A stage after the repair behind the tree now reads the shift
  constraints and repairs hold alone (``flow/shift_hold.tcl``).
- Port buffers. Placement now puts a buffer on every port (``buffer_ports``), and on each
  scan_in pin by hand, since those are under case analysis in the functional constraints.
- scan_en slew. The tree's BUFx4 drove 32 buffer inputs spread over a region. It is now BUFx8.
- Setup. The flow's own estimate read -109.9 ps after detailed routing and +27.5 ps after its
  extraction, against sign-off's -70.0. The flow's extracted figure is not to be trusted, and the
  worst paths are logic depth in the RTL (see the next record).
