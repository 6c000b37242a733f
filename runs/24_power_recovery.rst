Power recovery of release 1.1
=============================

Release 1.0.1 drew 203.5 mW on the workload at TT: 66 mW of the specification's fixed 3 mW per
macro, 91.6 mW of the macros' own Liberty power, charged at every clock edge whatever the chip
enable, and 45.9 mW of standard cells, of which 25.9 mW were registers clocked every cycle
through hold muxes. The 1.1 changes went in as four steps, each judged on the routed layout
with sign-off's power check (``signoff run signoff/rbt.toml --only power,goals``) and the
flow's own reports. The run of each step is named in the first table.

Steps
-----

.. list-table::
   :header-rows: 1

   * - step
     - commit of the flow
     - what changed
   * - 1.0.1
     - ``48bf154``
     - release, sign-off's whole run (``runs/17_release.rst``)
   * - a
     - ``ddca5bc``
     - macro clock gates (``28c6e9a``) hung by the tree trial (``runs/20``), fixed outline,
       Vt swap on the routed database (``87e3023``)
   * - b
     - ``5c7b01b``
     - with register clock gates (``runs/19``), chain order behind the tree and hold repair by
       delay cells (``runs/21``), and a wider search for macro gate branches
   * - c
     - ``1f1190e``
     - with SLVT cells for register gates whose enables miss the setup margin
   * - d
     - ``8436a68``
     - with the ECO's setup margin at 20 ps (below)

Each flow ran with ``make`` at THREADS=6. The final DEF of step c built in a folder of its own
and in the project's build folder is the same file (md5 ``19c6455a``); that of step d is
``81a2bcd1``.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0.1
     - a
     - b
     - c
     - d
   * - ``power_mw``
     - 203.49
     - 120.01
     - 105.14
     - 105.16
     - 105.20
   * - macros' own (``macro_power_mw`` less 66)
     - 91.59
     - 8.66
     - 8.66
     - 8.66
     - 8.66
   * - standard cells (``power_mw`` less ``macro_power_mw``)
     - 45.90
     - 45.35
     - 30.48
     - 30.50
     - 30.54
   * - registers
     - 25.91
     - 25.71
     - 14.87
     - 14.84
     - 14.86
   * - clock-tree buffers
     - 10.37
     - 10.27
     - 7.18
     - 7.13
     - 7.13
   * - hold buffers and delay cells
     - 0.99
     - 0.96
     - 0.36
     - 0.51
     - 0.51
   * - cells in the final netlist
     - 136,129
     - 135,280
     - 115,469
     - 117,480
     - 117,480
   * - cell area (um²)
     - 20,805.5
     - 20,779.7
     - 19,472.0
     - 19,621.9
     - 19,621.9
   * - SLVT share of cells
     - 16.1%
     - 4.33%
     - 4.86%
     - 4.16%
     - 4.82%
   * - setup and hold, flow's extraction (ps)
     - +9.9, +10.2
     - +10.0, +10.2
     - +4.6, +10.0
     - +10.0, +11.0
     - +20.0, +11.0

Group figures are ``scripts/power_groups.py`` on each run's ``power/instances.tsv``, in mW.

- The macro gates took the macros' own power from 91.6 to 8.7 mW, of which 2.84 mW are
  leakage. The enables open about as often as the macros are accessed.
- The Vt swap gave almost nothing at TT: the standard cells' leakage fell from 0.37 to 0.19 mW
  across step a, within a total that moved by 0.5 mW.
- The register gates halved the registers' power (25.7 to 14.9 mW) and took 3.1 mW off the
  tree, whose branches behind closed gates stop. ``scripts/gate_activity.py`` counted 12,364
  registers clocked per edge on the workload before them and 5,652 after (``runs/19``).
- The chain order and the delay cells took the hold cells from 19,612 to 4,986 in step b, and
  with them most of the 20,000 cells that step b removed.

Sign-off's figures, 1.0.1 and 1.1
---------------------------------

Sign-off's power figures on the workload at TT, its own split, with the fixed 66 mW inside
``macro_power_mw`` (1.0.1: whole run of ``48bf154``; 1.1: step d), and the layout figures from
the routed floorplan check:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0.1
     - release 1.1, step d
   * - ``power_mw``
     - 203.49
     - 105.20
   * - ``internal_power_mw``
     - 118.94
     - 24.35
   * - ``switching_power_mw``
     - 15.33
     - 11.81
   * - ``leakage_power_mw``
     - 3.22
     - 3.04
   * - ``clock_power_mw``
     - 10.60
     - 7.53
   * - ``sequential_power_mw``
     - 25.91
     - 14.86
   * - ``combinational_power_mw``
     - 9.39
     - 8.14
   * - ``macro_power_mw``
     - 157.59
     - 74.66
   * - ``workload_energy_nj``
     - 1,148.1
     - 593.5
   * - utilization of the fixed core
     - 65.4%
     - 63.9%
   * - densest macro channel
     - 66.3%
     - 64.7%

Setup in step b
---------------

Step b ended 4.6 ps short on the flow's extraction, with the worst paths into the enables of
two gates of release 1.0 on the admission path:

.. code-block:: text

   u_xlate.u_miss.state_q[9][0]  ->  u_xlate.u_result_gate.u_icg/ENA     4.57 ps
   u_xlate.u_miss.state_q[9][0]  ->  u_xlate.u_miss.count_q[15][5]        6.73 ps
   u_xlate.u_miss.state_q[9][0]  ->  u_xlate.u_miss.g_entry[25].u_key_gate.u_icg/ENA   6.90 ps

The result gate's clock pin was reached at 160 ps, 167 ps ahead of the launching register,
because it sits on the second level of the tree above its own deep branch, and the register
gates had made the tree deeper. Repair does not size clock gates. Step c gives such a gate the
SLVT cell of its drive, whose enable setup at SS is 43 ps against 52 ps for LVT. It swapped 26
gates behind the tree and none in the ECO, and the ECO then ended at +13.8 ps before the Vt
swap and +10.0 ps after it.

Downsizing
----------

The plan also asked to take back what repair had sized up on paths with slack to spare. The
tool's power recovery (``repair_timing -recover_power 100``) on the routed database of release
1.0.1 found 0.5% of the cell area to take back and then undid it, because it cost setup slack
below a 9 ps margin. Before routing the estimated slack is negative, so it gave nothing there
either. No downsizing stage was added; the Vt swap is the recovery stage.

Sign-off's timing of step c
---------------------------

``signoff run signoff/rbt.toml --only slack,electrical`` on the final DEF of step c passed
both checks (36 of 36 and 13 of 13 items), with the worst setup at SS in func mode +1.6 ps
against the flow's +10.0 ps, and hold +7.0 ps at FF in shift mode:

.. code-block:: text

   0.0016 u_split.piece_rd[0]   -> u_xlate.g_bank[0].u_bank.u_tag_ram.u_macro/ce_in
   0.0051 u_stage.g_group[1].u_list.u_macro -> u_stage.holds_epoch[1]
   0.0057 u_csr.u_count.seen[6] -> u_csr.u_count.count[223]
   0.0061 u_split.piece_rd[2]   -> u_xlate.g_bank[0].u_bank.u_data_ram.u_gate.u_icg/ENA

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS / TT / FF (ps)
     - hold SS / TT / FF (ps)
   * - func
     - +1.6 / +111.6 / +163.4
     - +23.8 / +16.9 / +7.0
   * - shift
     - +535.5 / +576.0 / +597.1
     - +23.8 / +16.9 / +7.0

The limits (slack at least 0) are met, but not the 1.1 goal of +8.6 ps at SS. On the worst
path the flow's timer reads the data 15.1 ps earlier than sign-off and the capture clock 5.0 ps
earlier, so it credits 9 ps that sign-off does not; in release 1.0.1 the flow read within a few
ps. The worst paths are the lookup take into the cache macros' chip enables and the cache
gates' enables, from the piece queue in the west strip to the cache columns.

Step d sets the ECO's setup margin to 20 ps: the goal of 8.6 ps, the 9 ps gap of the worst path
and 2 ps for a rebuild. The functional ECO then ended at +20.5 ps with 15 cells changed, and
the Vt swap, which keeps the same margin, left 4.82% SLVT. Sign-off's slack check on step d
(``--only slack -j 2``) passed with setup +11.5 ps at SS in func mode and hold +7.0 ps at FF:

.. code-block:: text

   0.0115 u_xlate.g_bank[0].u_bank.fill_read_q -> u_xlate.g_bank[0].u_bank.u_tag_ram.u_macro
   0.0118 rx_valid     -> u_rx.mid_write
   0.0127 rx_pasid[6]  -> u_rx.second[6]

Step d's own checks all passed (route counts, routed floorplan rules, 6,997 hold cells, scan
shift, equivalence, clock test, clock report at SS, TT and FF); the tree is that of step c.

Not checked in these steps
--------------------------

Each step ran sign-off's power and goals checks only, step c also the slack and electrical
checks and step d the slack check above. The electrical check was not run on step d. The clocks check was stopped unfinished to free the machine, and
``make check-clocks`` stood in for it (every target met at SS, TT and FF).
