Release 1.1: whole sign-off of a76e57f, pins back at 1.0.1's places, flow timed on sign-off's extraction
========================================================================================================

Whole sign-off and hand-off of ``a76e57f``
------------------------------------------

Commit ``a76e57f`` (the design of ``8436a68`` with the 1.1 integration note) was cloned into an
empty folder and run as a new user would: ``make`` (549 s; final DEF md5 ``81a2bcd1``, byte for
byte that of ``8436a68``'s build), ``make signoff`` and ``make -j 2 handoff``. The hand-off steps
that do not read sign-off's outputs (views, LEF check, black box, hand-off SDCs, plain timer) ran
beside the sign-off run.

.. code-block:: text

   PASS check-route, check-floorplan, check-floorplan-routed, check-clocks, hold-cells,
        equiv, scan-sim, reset-sim, clock-sim
   SIGNOFF PASS rbt: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
   figures: ... synth_cells=95011 cell_area_um2=19622 power_mw=105.2 setup_slack_ns=0.011459
   hold_slack_ns=0.007032 timed_endpoints=1.6014e+05 macro_own_power_mw=8.6603 cell_power_mw=30.536
   signoff: 8678 s, up to 31343 MB in use on the machine (sampled every 20 s)

Every check passed: goals 17 of 17, faults 13 of 13, mutants 30 of 30 and 18 of 20, lines
99.3% and branches 98.4%, IR drop 1.41% on VDD and 1.33% on VSS, DRC clean on the drawn windows,
LVS passes. ``lock`` was not applicable in this run, since the clone had no lock folder beside
it; ``signoff lock`` in the clone then passed (12 locked files equal, no pending row off the
locked list). ``make handoff`` passed every check: hand-off timing in both modes at SS, TT and
FF with no difference over 1.0 ps to sign-off (func SS: 4,041 port checks on sign-off's same
path, 222 bounded by its register slack), the black box in both modes at every corner, the LEF
against the DEF with 0 differences, and a manifest in which every file is at ``a76e57f``.

The run with the release bars was stopped in its own checks, and this commit is not released,
because the hand-off's pin summary differed from 1.0.1's:

.. code-block:: text

   interface  pins    in   out  edge    from_um     to_um  layers
   receive     645   644     1  west     56.720   154.768  M4:366 M6:279     (1.0.1)
   receive     645   644     1  west     28.428   154.768  M4:394 M6:251     (a76e57f)

The pin placer had run on the 1.1 netlist and moved 2,182 of the 2,256 signal pins along their
edges (2,289 rows of the pin order file, 67 at the same place). The chip top keeps 1.0.1's pins.

Pins at 1.0.1's places
----------------------

``fe2229d`` gives every port the layer and shape that it has in 1.0.1's final DEF (md5
``decac793``), from a table that ``scripts/pin_places.py`` writes from that DEF
(``flow/pin_places.tsv``). The floorplan check's new rule ``pins_fixed`` compares every pin of
the database with the table; on the final database of ``a76e57f`` it failed (2,182 ports off
their place), and on the new layouts it passes. The pin stage's DEF gives back the table row for
row.

The layout changes with the pins. At placement the worst setup was -85.4 ps (against -206.9 ps
with the moved pins), after detailed routing -54.0 ps (against -26.4 ps). The ECO, timed on the
layout tool's extraction as before, ended at +0.4 ps; sign-off's slack check read:

.. list-table::
   :header-rows: 1

   * - layout
     - flow, setup / hold
     - sign-off setup (SS func)
     - sign-off hold, worst
   * - ``a76e57f`` (moved pins), margin 20, the layout tool's extraction
     - +20.0 / +11.0 ps
     - +11.5 ps
     - +7.0 ps (FF)
   * - ``fe2229d`` (fixed pins), margin 20, the layout tool's extraction
     - +0.4 / +11.0 ps
     - +3.2 ps, miss-entry state to the enable of xlate's result gate
     - +0.4 ps (FF shift, ``rx_data[452]`` into ``u_rx.in_data``)
   * - fixed pins, margin 20, OpenROAD's extraction in the flow
     - +5.8 / +11.0 ps
     - +5.7 ps, ``walk_vpn_q`` to ``u_miss.mark_hit_q``
     - +1.2 ps (FF shift, ``rx_data[331]``); +6.7 ps in func
   * - ``514043e``: fixed pins, margin 11, OpenROAD's extraction, repair price 10
     - +9.0 / +10.9 ps
     - +9.0 ps, ``walked_q`` to ``u_miss.count_q``
     - +0.4 ps (FF shift, ``rx_data[229]``); electrical failed (root mux, below)
   * - ``616a592``: as ``514043e``, select inverter at the root mux
     - +11.1 / +10.6 ps
     - +10.6 ps, ``rd_out`` of a tag macro to ``u_queue.ppn_q``
     - -1.0 ps (FF shift, ``rx_data[429]``); +3.8 ps in func

The flow's timer against sign-off's
-----------------------------------

Release 1.1's ECO had kept a setup margin of 20 ps because the flow read the longest paths
about 9 ps better than sign-off (``runs/24_power_recovery.rst``, step c). The cause was looked
for on the final database of ``8436a68``, timing the worst path at SS in func mode in the layout
tool's timer on three sets of parasitics:

.. list-table::
   :header-rows: 1

   * - parasitics read by the layout tool's timer
     - worst path to ``u_xlate.g_bank[0].u_bank.u_tag_ram.u_macro/ce_in``
   * - the layout tool's own extraction of the database, as every flow stage timed
     - +20.28 ps
   * - the same, with the kit's via resistances set on the database's cut layers first
     - +20.28 ps (the SPEF is the same file, byte for byte)
   * - OpenROAD's extraction of the final DEF (``flow/extract.tcl``, the views' SPEF)
     - +11.56 ps
   * - sign-off's slack check, for comparison
     - +11.46 ps

On that path OpenROAD's extraction puts the data 13.9 ps later and the capture clock 5.2 ps
later. One net of the path, the output of ``rebuffer5499``, has 10.73 fF in the layout tool's
extraction and 11.75 fF in OpenROAD's, with about the same total resistance (1,337 and 1,345
ohm). The layout tool's extractor run on the DEF with the LEFs, in a new session, gives that net
the same 10.73 fF and resistors (the path was not timed on that SPEF). The gap is the layout
tool's extractor, which reads less capacitance on the long nets than
OpenROAD's, the extractor that sign-off runs; the via resistances play no part, since that
extractor ignores the cut layers' values. The timer agrees with sign-off within 0.1 ps once it
reads OpenROAD's SPEF.

``514043e`` therefore has the stages that time extracted wires (both ECOs, the Vt swap and the
fill stage) write the stage's DEF and read OpenROAD's extraction of it (``flow/extract.tcl``,
called as ``TIMING_EXTRACT`` from the make include). On the layout with fixed pins and margin 20
the flow then read +5.8 ps and sign-off +5.7 ps. The setup margin was lowered to 11 ps (goal
8.6 ps and 2 ps for the rebuild). The repair had stopped with the message that further steps
gained less than they cost; the make include's hook gives the functional ECO's repair the
layout tool's price of 10% of area for 1% of period, the lowest that its help gives for a core
with room (``tools/eco_repair.tcl``), and the ECO then reached +8.9 ps where it had stopped at
+5.8 ps. Each extraction takes about 1.5 min, and the flow took about 20 min at six threads
against 9 before.

Hold does not agree yet. On the same layout the flow read +11.0 ps, and sign-off +6.7 ps at FF
in func mode and +1.2 ps at FF in shift mode, both on the receive inputs ``rx_data`` into
``u_rx.in_data``, where the port budget counts from the mean clock arrival at the port
registers. The ECO times SS and FF in one session, in which the budgets of the ports follow the
clock latency of a corner other than the one timed (``signoff help closing``, several corners
in one session); the shift ECO times the inputs 20 ps earlier for the same reason, and that lead
no longer covers the gap on these pins. The cure is to repair hold at FF in a session of its
own; it is not made yet.

The root mux's select inverter
------------------------------

On the layout of ``514043e`` sign-off's electrical check failed one pin: the slew at the root
mux's inverted select, ``u_clock_gen.u_root_mux.u_mux/B2``, was 347 ps against 320 at SS in
both modes. Placement leaves the mux and its select inverter beside the ``scan_mode`` pin, and
the tree builder then moves the mux to the root of the tree, 190 um north, leaving the inverter
where it was; its INVx2 drove the whole distance on a constant net that no repair times. In
``8436a68``'s layout the distance was 160 um and the slew passed. ``616a592`` puts the inverter
beside the mux after the tree is built; the electrical check then passed (13 of 13).

The layout of ``616a592``
-------------------------

Final DEF md5 ``bd8bf171``. Own checks: router and antenna counts 0, floorplan and scan rules
placed and routed (``pins_fixed`` among them, densest channel 59.8%, utilization 63.90%),
clock report at SS, TT and FF, 5,577 hold cells, equivalence to the RTL, scan shift through
every chain: all passed. Sign-off's checks ``--only slack,power,goals,clocks,electrical -j 4``:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1508 s
   FAIL  slack        35 of 36 items passed, 1511 s
         fail hold/shift/FF: -0.000973 ns (at least 0), rx_data[429] to u_rx.in_data[429]$_DFF_P_/D;
         1 of 93860 endpoints miss, by 0.000973 ns in all
   PASS  power        4 of 4 items passed, 1594 s

The clocks and goals checks of that run had not ended when this record was written. From the
slack check's tables and the power check's instance report:

.. list-table::
   :header-rows: 1

   * - figure
     - ``616a592``
     - ``a76e57f`` (moved pins, whole run)
   * - setup SS / TT / FF, func; shift SS
     - +10.6 / +114.8 / +164.0; +492.5 ps
     - +11.5 / +114.3 / +168.1; +535.6 ps
   * - hold SS / TT / FF, worst of both modes
     - +25.0 / +11.4 / -1.0 ps
     - +23.8 / +16.9 / +7.0 ps
   * - power (macros' own, standard cells)
     - 104.97 mW (8.66, 30.31)
     - 105.20 mW (8.66, 30.54)
   * - cells, cell area, SLVT
     - 116,698, 19,597.7 um², 5,384 (4.61%)
     - 117,480, 19,621.9 um², 5,658 (4.82%)
   * - hold buffers and delay cells
     - 5,577
     - 6,997
   * - clk_core insertion and skew at SS
     - 318.6 to 378.4 ps, 59.8 ps
     - 299.9 to 356.6 ps, 56.6 ps
   * - mean clk_core latency from the pin at SS (1.0.1: 281.0 ps)
     - 328.7 ps
     - 313.5 ps

The hold miss and the hold goal are listed in ``signoff/pending``. The setup goal is met.

Not run
-------

On ``616a592``: the whole sign-off (DRC, LVS, IR, gate-level simulation, bench, mutants,
coverage, faults, and the other layout checks), the release bars and the hand-off. The bench,
mutants, coverage and faults depend on the RTL alone, which is that of ``a76e57f``. The hold
repair at FF in a session of its own is not written.
