Macro clock gates in the clock tree
===================================

Release 1.1 puts a clock gate (``rbt_clock_gate``, an ICGx4_ASAP7_75t_R in the RTL) in front of
each of the 22 SRAM macros (28c6e9a), so each macro's clock net is driven by its own gate and
has the macro as its only load. In release 1.0.1 the macros shared the register clock net, and
the clock-tree trial took their clock pins off that net before the tree and hung each one
afterwards, through a BUFx6f_ASAP7_75t_SL, on a nearby branch that reached it 5 ps before the
registers around it.

Cause
-----

The trial only took off macro pins that shared a net with registers. With the gates, every
macro net holds the macro alone, so the trial hung nothing, and the stage stopped on its own
figures (branch base 87892aa, ``make cts``):

.. code-block:: text

   u_xlate.g_bank\[1\].u_bank.u_tag_ram.u_macro   342.1 ps on its own tree
   ...
   Error: cts_trial.tcl, 226 not enough arguments to math function "min"

With the gates left on the net the tree builder treats each gate as a sink, wherever
placement put it: placement had drawn the gates towards their enables, up to 260 um from the
cache macros. To see the rest of that flow, the two figure lines of the unchanged trial were
guarded for an empty list and the flow was run to the final DEF in a separate build folder
("base, guarded" below). Repair put a BUFx24_ASAP7_75t_SL behind 11 of the gates and sized the
other 11 to ICGx5_ASAP7_75t_SL, and the macros came out 6.4 ps ahead of to 27.7 ps behind
their targets at SS. The feared case, every macro 40 to 120 ps late, did not occur with this
tree builder.

Fix
---

``flow/cts_trial.tcl`` (c51805c) finds each macro's gate as the driver of the macro's clock net
and its clock pin as the input that carries a clock, and stops if a macro is not alone behind
a gate. It then:

- places each gate at its macro's clock pin and takes the gate's clock pin off the net before
  the tree is built;
- measures, with each gate hung on its nearest branch, every ICGx1 to ICGx5 in LVT and RVT
  for the delay to the macro, the slew at the macro and the cell's share of the enable slack,
  and drops a cell above 85 ps of slew at SS (sign-off holds clock pins to 60 ps at TT, and
  these cells' slew at TT is 0.62 to 0.66 of their slew at SS). That leaves ICGx3 to ICGx5 in
  LVT and ICGx4 and ICGx5 in RVT. SLVT gates are left out, because the SLVT count is settled
  by repair after this stage and the LVT gates reach the targets;
- ranks, per macro, the pins of the branches of the same net within 40 um (80 um where
  nothing comes within 10 ps) by the arrival that branch, wire (0.3 ps per um) and cell
  promise, and tries the best eight in the timer. A trial costs its miss of the target (mean
  arrival of the registers within 40 um, less 5 ps; early counts twice) plus the delay that
  the gates hung so far on that branch add to its other loads. The cheapest wins, and within
  3 ps of it the one that leaves the enable most time;
- marks the gates and their macro nets do-not-touch, so that repair neither resizes a gate nor
  buffers behind it.

The gate replaces the macro clock buffer. No buffer is added in series, and none was needed on
the layout below.

Three other ways were tried on the same placement and dropped:

- Hanging by the estimate alone, in passes that learned each macro's error, left macros up
  to 85 ps from their targets, and long wires piled on a few branches took the core registers
  to a spread of up to 65.0 ps at SS in the trial.
- Counting the delay that a gate adds to its branch twice kept the core registers to 43.5 ps
  in the trial, but left macros up to 39.6 ps from their targets, and the routed layout
  missed the receive port budget by 6.1 ps (``rx_data[109]``, worst-paths script).
- Leaving the gates on the net at their macro pins (the wire to the macro held as it was)
  let the tree builder balance them: a tighter tree (29.1 ps at SS in the trial), but every
  macro 5 to 19 ps behind its target, and the routed layout missed setup by 29.3 ps (flow's
  extraction) on an unrelated register pair in the formatter with 44 ps of skew against it.

The gates hang 2 to 71 um from their branch pins, and the two branches that took four gates
each (``clknet_leaf_10`` and ``clknet_leaf_29``) came out 11.5 and 21.9 ps later at SS in the
trial.

Check
-----

``scripts/clock_report.tcl`` (1830f58), which ``make check-clocks`` runs at SS, TT and FF, now
also holds each macro to the insertion cap and, pair by pair, to the 60 ps skew limit against
the registers that it exchanges data with (those that start the paths into its inputs and end
the paths from its outputs), prints the flow's target, and lists each macro's gate with the
buffers behind it, its clock arrival, the slew at the macro, the enable's setup slack and the
hold slack at the macro's inputs. The registers behind every other clock gate are held the
same way against theirs (134 gates and 19,804 registers in clk_core, one gate in clk_h).

On a copy of the trial database with the bank 0 data gate swapped to ICGx1_ASAP7_75t_R and the
bank 0 tag gate moved to the clock root, ``make check-clocks`` failed (exit 2):

.. code-block:: text

   u_xlate.g_bank\[0\].u_bank.u_data_ram.u_macro    ICGx1_ASAP7_75t_R       498.0   336.8    380     561  -158.5   183.0   183.0     60  FAIL
   u_xlate.g_bank\[0\].u_bank.u_tag_ram.u_macro     ICGx5_ASAP7_75t_R       244.1   336.9    380     720   -98.4   114.4   114.4     60  FAIL
   FAIL clock targets at SS

Results
-------

Layout of c51805c (``make`` at six threads, then ``make check-clocks`` with 1830f58). Arrival
and target in ps on extracted wires, and the worst skew of the macro against the registers that
it exchanges data with:

.. list-table::
   :header-rows: 1

   * - macro
     - gate
     - SS arrival, target, worst
     - TT
     - FF
   * - region 0
     - ICGx4 L
     - 332.6, 330.5, 34.3
     - 263.3, 263.6, 26.3
     - 226.3, 228.5, 21.0
   * - region 1
     - ICGx5 L
     - 320.8, 325.6, 22.5
     - 253.4, 258.0, 19.1
     - 217.0, 222.7, 19.2
   * - region 2
     - ICGx4 L
     - 333.3, 330.3, 35.0
     - 264.0, 263.5, 27.0
     - 226.9, 228.5, 21.5
   * - region 3
     - ICGx4 L
     - 295.3, 320.9, 46.1
     - 229.3, 253.6, 43.2
     - 194.0, 218.4, 42.3
   * - staging 0, data 0
     - ICGx5 L
     - 316.9, 304.4, 19.7
     - 248.3, 237.1, 16.5
     - 213.0, 201.9, 15.6
   * - staging 0, data 1
     - ICGx4 L
     - 311.9, 304.2, 14.3
     - 240.4, 237.0, 15.8
     - 201.2, 201.8, 23.5
   * - staging 0, data 2
     - ICGx3 L
     - 324.7, 314.4, 26.6
     - 249.6, 244.7, 16.9
     - 209.5, 208.0, 15.2
   * - staging 0, data 3
     - ICGx5 L
     - 310.1, 315.2, 10.2
     - 249.4, 248.2, 11.9
     - 217.3, 213.5, 14.9
   * - staging 0, list
     - ICGx4 L
     - 306.2, 309.1, 18.4
     - 244.2, 247.0, 18.3
     - 211.7, 215.0, 18.7
   * - staging 1, data 0
     - ICGx5 L
     - 316.7, 304.7, 19.5
     - 248.2, 237.8, 16.4
     - 212.9, 202.9, 15.6
   * - staging 1, data 1
     - ICGx5 L
     - 308.8, 303.2, 11.2
     - 238.9, 236.7, 19.0
     - 200.5, 201.9, 25.5
   * - staging 1, data 2
     - ICGx4 L
     - 318.9, 310.9, 20.7
     - 246.7, 243.4, 14.0
     - 208.3, 208.2, 17.7
   * - staging 1, data 3
     - ICGx3 L
     - 312.9, 312.2, 8.4
     - 242.4, 244.9, 15.5
     - 205.6, 210.2, 20.4
   * - staging 1, list
     - ICGx4 L
     - 306.1, 309.7, 18.5
     - 244.2, 247.4, 18.3
     - 211.7, 215.3, 18.8
   * - bank 0, data
     - ICGx5 L
     - 339.2, 315.2, 40.4
     - 259.6, 240.0, 22.1
     - 216.4, 199.7, 14.8
   * - bank 0, tag
     - ICGx5 R
     - 311.1, 315.1, 30.3
     - 234.9, 239.3, 33.7
     - 193.7, 198.7, 35.5
   * - bank 1, data
     - ICGx4 L
     - 317.6, 315.6, 18.8
     - 245.5, 244.1, 15.4
     - 207.1, 206.2, 21.2
   * - bank 1, tag
     - ICGx5 L
     - 315.9, 314.7, 17.1
     - 245.4, 243.3, 15.5
     - 207.6, 205.3, 20.7
   * - bank 2, data
     - ICGx4 R
     - 319.2, 313.9, 20.4
     - 239.8, 244.3, 19.8
     - 197.1, 207.5, 30.3
   * - bank 2, tag
     - ICGx3 L
     - 310.2, 314.6, 18.6
     - 235.5, 244.5, 24.1
     - 195.2, 207.4, 32.2
   * - bank 3, data
     - ICGx4 R
     - 313.8, 313.8, 16.7
     - 236.9, 243.5, 23.7
     - 195.8, 206.4, 32.9
   * - bank 3, tag
     - ICGx3 L
     - 307.3, 314.3, 23.2
     - 234.4, 244.0, 26.2
     - 195.1, 206.8, 33.6

The gates' enables: after the tree, before repair and on estimated wires, the worst enable
setup slack at SS was -342.9 ps, on the cache gates, whose enables now cross about 200 um from
the lanes in the centre south to the macros. Repair buffers those wires, and on the routed
layout the worst enable slack at SS is +66.6 ps (bank 2 data gate, ``make check-clocks``).

Hold at the macros' inputs at FF: on the trial databases before repair (estimated wires, one
timer session per database at FF), 1,422 of 3,382 timed macro inputs were below zero with the
base's gates (worst -33.0 ps) and 957 with the hung gates (worst -30.9 ps). After routing the
worst hold slack at a macro input at FF is +18.0 ps (region 0), against +13.9 ps in the base,
guarded.

.. list-table::
   :header-rows: 1

   * - figure
     - base, guarded (87892aa, guard not committed)
     - hung gates (c51805c)
   * - stage reached
     - final DEF (unguarded: stopped at 4_cts)
     - final DEF
   * - setup WNS at SS, flow's extraction (ps)
     - +10.1
     - +10.4
   * - hold WNS at FF, flow's extraction (ps)
     - +10.3
     - +10.1
   * - clk_core registers at SS, TT, FF (ps)
     - 298.7 to 340.4, 235.6 to 268.2, 199.2 to 230.9
     - 294.2 to 345.7, 228.8 to 277.3, 193.7 to 241.3
   * - clk_core spread with macros at SS, TT, FF (ps)
     - 41.7, 32.6, 31.7
     - 51.5, 48.6, 47.6
   * - macros at SS (ps)
     - 305.5 to 333.9
     - 295.3 to 339.2
   * - worst macro pair at SS, TT, FF (ps)
     - 30.5, 23.1, 21.2
     - 46.1, 43.2, 42.3
   * - macro clock slew at TT, worst (ps)
     - 30.9
     - 54.1
   * - macro gates
     - 11 ICGx5 SL; 11 ICGx1 or ICGx2 with a BUFx24 SL behind
     - 8 ICGx4 L, 7 ICGx5 L, 4 ICGx3 L, 2 ICGx4 R, 1 ICGx5 R; no buffer
   * - cells, hold cells (HB*), SLVT cells
     - 133,591, 17,267, 21,557
     - 135,280, 19,582, 19,996

Cells are counted on the final databases without taps, fill and macros; hold cells are the
HB1xp67 to HB4xp67, and SLVT cells the ``*_SL`` masters. The same count gives 21,947 SLVT
cells for release 1.0.1, whose records give 21,917.

Sign-off on the final DEF of c51805c (``signoff run signoff/rbt.toml --only slack,clocks -j 4
--out build/signoff/slack -D flow=build/flow -D def=build/flow/final/rbt.def``, 1 h 35 min
beside another team member's sign-off) passed both checks, 36 of 36 slack items and 16 of 16
clock items:

.. code-block:: text

   setup_slack_func_SS_ns=0.006368  hold_slack_func_FF_ns=0.009757  hold_slack_func_TT_ns=0.015136
   clock_skew_ns=0.050538  port_skew_ns=0.030897  clock_slew_ps=42.89  clock_latency_ns=0.384115

Setup at SS is +6.4 ps, 2.2 ps short of the +8.6 ps that release 1.1 needs. The worst paths
are receive inputs into ``u_rx.in_data`` and ``u_rx.head`` (``rx_data[59]``,
``rx_data[83]``, ``rx_key[29]``), each through three hold cells (HB1xp67 and HB3xp67), and
captured 25 ps ahead of the mean arrival of the port registers, behind the receive beat gate.
The base, guarded, has the same class of worst paths: ``scripts/worst_paths.tcl`` (30 setup
paths at SS in func, on the flow's extraction) gives +8.9 ps there (``rx_va[7]`` to
``u_rx.head[40]``) and +9.4 ps on this layout (``rx_data[59]``). Hold is +9.8 ps at FF, within
the +4.2 ps bar.

Notes
-----

- Against the base with its gates left on the net, the hung gates cost clock quality: the
  clk_core spread grew from 41.7 to 51.5 ps at SS, the worst macro pair from 30.5 to 46.1 ps,
  and repair placed 2,315 more hold cells. The gates' wires of up to 71 um on tree branches
  delay the registers behind those branches. Every figure stays within the limits, with 8.5 ps
  of the 60 ps left at SS.
- The macros are 25.6 ps ahead of to 24.0 ps behind their targets at SS (region 3 and bank 0
  data). Near the north-west corner and the cache the tree offers no branch at the arrival
  that these gates need without delaying another branch's registers.
- The layout repeats only at six threads. At the trial stage the core spread moved between
  43.5 and 65.0 ps over the variants above, and setup on the routed layout between -29.3 and
  +10.4 ps, so the margin on the skew limit is thin.
- Both layouts hold far more hold cells than the 10,000 that release 1.1 aims at. The chain
  order and hold repair are changed separately.
- Not run: the whole sign-off, the slack and clocks checks on the base, guarded, and
  ``make equiv``, ``make scan-sim`` and ``make clock-sim`` on this layout. The gate cells are
  swapped only among ICG variants of the same function.
