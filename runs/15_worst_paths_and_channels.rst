Worst paths and channel density
===============================

The splitter lost its unread byte-enable mask (c55334b). Synthesis had already dropped those
flops, yet the netlist changed (98,641 cells against 98,236), and the routed layout of the
unchanged flow then missed setup at SS by 8.6 ps on the flow's own extraction. The
worst paths of the routed, extracted database were read by cause (``make worst-paths``:
``scripts/worst_paths.tcl``, 30 worst setup paths at SS and hold paths at FF in func, 10 of
each in shift), and what the classes showed was fixed.

Causes
------

- Clock-gate enables. Eighteen of the thirty worst setup paths ended at the enables of the miss
  entries' key gates and of the result register's gate, 18 to 22 cells from a miss entry's
  state. A gate's clock pin sits high in the tree, so these checks lose 90 to 125 ps of skew.
  Repair had sized about a hundred of the gates to the kit's DC variants (ICGx8DC, ICGx6p67DC), whose
  enable setup is 64 to 86 ps at SS, against 39 to 46 ps for the plain ICGx3 to ICGx5.
- Receive port budget. ``rx_eop``, ``rx_valid``, ``rx_key`` and ``rx_pasid`` into ``u_rx``
  carried 60 to 270 ps of buffers at SS on paths of 8 to 40 um. They were hold buffers from
  the stages before routing. At FF on the routed extraction their hold slack was +52.5 ps
  (``rx_key[28]``) and +51.3 ps (``rx_valid``), against a margin of 10.
- Hold buffers. The routed design held 22,932 hold buffers, 9,502 of them driving a scan
  input and 8,485 driving another hold buffer. Scan inputs are timed in func as well, since
  case analysis on ``scan_en`` leaves the SI arcs. In the cache banks' channels they took 13.7
  and 17.9% of the usable area.

Fixes (dabd9af)
---------------

- The DC clock gates are barred in layout (``flow/config.tcl``); the tree buffers behind a gate
  give the drive.
- Hold repair may use the kit's delay cells HB1xp67 to HB4xp67, which the weak-cell bar had
  taken out. They give two to three times a buffer's hold delay for the same area. Every
  other step still bars them.
- The functional ECO takes the hold buffers off every path short of its setup margin before
  it repairs hold again on the extracted wires, and its setup margin is now 10 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before (flow of 6cc34fa)
     - gates and delay cells
     - and late hold buffers out (dabd9af)
   * - setup WNS, flow's extraction, SS (ps)
     - -8.6
     - +1.8
     - +9.9
   * - setup, sign-off slack check, SS (ps)
     - not run
     - not run
     - +13.6
   * - hold, sign-off slack check, worst (ps)
     - not run
     - not run
     - +9.2
   * - instances, utilization
     - 142,266, 66.2%
     - 139,790, 65.4%
     - 139,775, 65.4%
   * - hold buffers
     - 22,932
     - 20,131
     - 20,116
   * - densest macro channel
     - 70.1% (cache bank 0)
     - 66.3% (staging, east)
     - 66.3% (staging, east)
   * - classes of the 30 worst setup paths (func, SS)
     - gate enable 18, logic 9, port 3
     - port 30
     - port 30

The sign-off figures come from ``signoff run signoff/rbt.toml --only slack,electrical -j 4`` on
the build of dabd9af (both passed, 21 minutes). Sign-off's worst setup path runs from
``u_xlate.g_bank[0].u_queue.hit_q[2]`` to ``u_xlate.u_miss.count_q[15][4]`` (+13.6 ps), and its
receive-port paths read about 10 ps better than the flow's single-corner report below, whose
port reference pin differs.

Worst paths after the fixes (``make worst-paths``, build of dabd9af):

::

   func, setup at SS
   rank slack_ps class        depth wire_um  start -> end
   1        4.4 port_budget      8    20.5  rx_key[0] -> u_rx.head[97]$_DFF_P_/D
   2        4.5 port_budget      7     9.6  rx_key[29] -> u_rx.head[126]$_DFF_P_/D
   3        5.6 port_budget      5     7.9  rx_data[215] -> u_rx.in_data[215]$_DFF_P_/D
   # by class: port_budget 30

   func, hold at FF
   1       10.2 scan_chain       1     1.0  u_xlate.u_miss.first_any_q[2]/QN -> u_xlate.u_miss.first_q[8]/SI
   2       10.7 scan_chain       1     0.6  u_xlate.u_miss.first_q[5]/QN -> u_xlate.u_miss.first_q[4]/SI
   # by class: scan_chain 30

   shift, setup at SS
   1      494.2 reset            2   104.7  rst_h_n -> u_clock_gen.u_sync_h.first/D
   # by class: reset 3 port_budget 7

   shift, hold at FF
   1       10.2 scan_chain       1     1.0  u_xlate.u_miss.first_any_q[2]/QN -> u_xlate.u_miss.first_q[8]/SI
   # by class: scan_chain 8 port_budget 2

No path of the 2:1 or 4:1 crossings, of the eastward bus or of a macro's pins is among the
thirty worst in either mode. Before the fixes the crossings' worst setup was +85.9 ps
(``u_region.prog_ack`` into ``u_csr``) and the 4:1 ATS paths +187 ps.

Channels
--------

Per channel of the routed database (share of the channel's usable area, build of dabd9af):

.. list-table::
   :header-rows: 1

   * - channel
     - density
     - flops
     - logic
     - hold buffers
     - other repair
   * - staging, east, third row
     - 66.3%
     - 39.5%
     - 12.1%
     - 9.1%
     - 3.4%
   * - staging, east, first row
     - 64.1%
     - 39.2%
     - 11.8%
     - 7.9%
     - 3.6%
   * - cache bank 0 (was 70.1%)
     - 60.6%
     - 24.7%
     - 27.6%
     - 4.1% (was 13.7%)
     - 3.4%

The staging channels are full of the stage data registers, which the floorplan places against
the macros' pin edge, so the next step there would be the registers' own placement.

Not checked here: the whole sign-off, which runs on the release commit.
