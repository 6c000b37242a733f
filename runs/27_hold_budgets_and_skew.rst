Release 1.1: input hold on the extracted clock arrivals, clk_core skew, whole sign-off of 8d7201c
==================================================================================================

The layout of ``616a592`` (``runs/26_pins_and_extraction.rst``) missed hold by 1.0 ps at FF in
shift mode on one receive input, ``rx_data[429]`` into ``u_rx.in_data[429]``, and the hold goal
of +4.2 ps (+3.8 ps at FF in func mode on the same input). This record gives the cause, the two
flow changes that followed (``e60232a``, ``8d7201c``) and the whole sign-off of a clean clone of
``b4f5eb6``, whose design and flow are those of ``8d7201c``.

Cause of the hold miss
----------------------

The port budgets of the constraints count from the mean clock arrival at the port registers
(sign-off's SDC helper), and the helper picks its reference register when the SDC is read. The
ECO, Vt swap and fill stages read the SDC when they load the database, before the extraction,
so on wires without parasitics; on the extracted tree the registers picked then came late. Timed
in the layout tool's timer on the final database of ``616a592`` and OpenROAD's extraction of its
DEF, one corner per session, the input ``rx_data[429]`` read:

.. list-table::
   :header-rows: 1

   * - constraints read
     - hold at FF, func
     - setup at SS, func
     - hold at FF, shift
   * - before the extraction, as the stages did
     - +12.9 ps
     - +138 ps
     - not read
   * - again after the extraction (``e60232a``)
     - +4.07 ps
     - +143.77 ps
     - -1.24 ps
   * - sign-off's slack check of ``616a592`` (``runs/26``)
     - +3.83 ps
     - +143.99 ps
     - -0.97 ps

Reading the budgets 9 ps too kindly, the functional ECO had taken out the shift round's hold
cells on that input as setup-short, and repaired only func hold, with its own too-early
reference; the shift round's 20 ps input lead did not cover it. Since ``e60232a`` the stages read
the SDC again after the SPEF (``flow/load.tcl``, ``extract_for_timing``), and the shift ECO
gives the inputs no lead. On that layout the flow read setup +11.0 ps at SS, hold +10.9 ps at FF
in func mode and +10.0 ps in shift mode (``rx_data[429]``: +50 ps in shift), 19,591.7 um² and
5,551 hold cells.

clk_core skew at SS
-------------------

A clean clone of ``e60232a`` built to the same final DEF (md5 ``13df5e51``), and ``make signoff``
stopped in its own checks: ``make check-clocks`` read a clk_core skew of 60.1 ps at SS over the
27,660 registers (318.6 to 378.7 ps), against the limit of 60 ps. The layout of ``616a592`` had
read 59.8 ps; the ECO's new wires moved the latest register 0.3 ps. A probe listed the leaves at
both ends (``make check-clocks``'s arrivals, SS, with the 5% derate):

.. code-block:: text

   earliest  clkbuf_leaf_1__033714_   BUFx12f SLVT  26 registers  318.6 to 321.3  u_fmt.g_entry[1].stored
             clkbuf_leaf_40__033720_  BUFx16f SLVT  25 registers  319.8 to 320.9  u_xlate.u_miss.count_q
   latest    clkbuf_leaf_2__033814_   BUFx4 SLVT    17 registers  375.3 to 378.7  bank 0's u_queue.piece_q
             clkbuf_leaf_2__033815_   BUFx8 SLVT    23 registers  373.9 to 376.1  bank 0's u_queue.piece_q

The latest registers are at the insertion cap (378.7 of 380 ps), so the early side has to wait.
Two ECOs were run on the routed database, in the functional round:

.. list-table::
   :header-rows: 1

   * - try
     - skew on the stage's extraction, before / after the ECO
     - ``make check-clocks``, SS
   * - none (``e60232a``)
     - 58.6 ps
     - 60.1 ps (318.6 to 378.7), FAIL
   * - upsize the latest leaf a buffer size at a time, to 57 ps (three leaves)
     - 58.6 / 60.4 ps
     - 59.1 ps (318.6 to 377.7)
   * - slow the earliest leaf a threshold step at a time, to 55 ps (``8d7201c``, nine leaves)
     - 58.6 / 54.2 ps
     - 57.5 ps (321.2 to 378.7), PASS at SS, TT and FF

An upsized leaf changes its footprint, and the ECO routes again every net of a changed cell,
its parent net among them; the siblings of the resized leaf ``clkbuf_leaf_3__033730_`` then came
3 ps later (380.6 to 381.8 ps on the stage's extraction), so that try was dropped although the
clock report passed it. A swap from SLVT to LVT keeps footprint, pins and wires. ``8d7201c``
swaps the leaf of the earliest register, one step at a time, while the skew at the slow corner
is over 55 ps: the leaves of the formatter's entry registers (``clkbuf_leaf_{0,1,7,8,9}__033714_``,
``clkbuf_leaf_5__033717_``) and of the miss-entry counters (``clkbuf_leaf_{34,35,40}__033720_``).
Their registers capture 2 to 5 ps later, which the functional ECO's hold and setup repair then
time. The Vt swap stage keeps clock cells as they are, so the SLVT count falls by nine.

The two extractions do not agree on the clock arrivals. The clock report extracts with the
layout tool's own extractor; on OpenROAD's extraction, which the flow's timing stages and
sign-off use, the same layout of ``8d7201c`` reads 325.8 to 380.02 ps at SS with the derate
(skew 54.2 ps), so its latest register, ``u_xlate.g_bank[0].u_queue.piece_q[181]``, is
0.02 ps over the cap there. Without the derate it arrives at 360.7 ps (hand-off clock latency
file, ``runs/clocks/clock_latency.txt``). The clock report stays on its extractor; this is
listed as open.

The layout of 8d7201c
---------------------

Final DEF md5 ``f59bd22a``, the same from the clean clone. Flow figures (``6_finish``) and single
corner probes of the final database on the flow's extraction, one corner per session:

.. list-table::
   :header-rows: 1

   * - figure
     - ``616a592``
     - ``8d7201c``
   * - setup, func, SS
     - +11.1 ps
     - +11.0 ps
   * - hold at FF, func / shift
     - flow +10.6 ps; sign-off +3.8 / -1.0 ps
     - +10.48 / +10.47 ps (single-corner probes)
   * - cells, cell area, SLVT
     - 116,698, 19,597.7 um², 4.61%
     - 116,672, 19,591.7 um², 4.52%
   * - hold buffers and delay cells (``make hold-cells``)
     - 5,577
     - 5,551 (scan input 263, functional data 1,921, macro input 2,097, port 1,270)
   * - clk_core insertion and skew at SS (``make check-clocks``)
     - 318.6 to 378.4 ps, 59.8 ps
     - 321.2 to 378.7 ps, 57.5 ps
   * - mean clk_core latency from the pin at SS, no derate (1.0.1: 281.0 ps)
     - 328.7 ps
     - 328.8 ps

Whole sign-off of b4f5eb6
-------------------------

Commit ``8d7201c`` was cloned into an empty folder with the lock folder beside it and built
with ``make`` (final DEF md5 ``f59bd22a``, the same as the working build's). ``b4f5eb6``, which
empties ``signoff/pending`` (no item is open) and changes no input of the build, was pulled into
the clone before ``make signoff``. The own checks passed, and the whole run with ``--record`` took 8,352 s at four jobs,
with up to 30.1 GB in use on the machine (the hand-off steps that do not read sign-off's outputs
ran beside it at one job):

.. code-block:: text

   PASS check-route, check-floorplan, check-floorplan-routed, check-clocks, hold-cells,
        equiv, scan-sim, reset-sim, clock-sim
   PASS  lock         3 of 3 items passed
   PASS  slack        36 of 36 items passed, 3035 s
   PASS  power        4 of 4 items passed, 7076 s
   PASS  ir           2 of 2 items passed, 7459 s
   PASS  goals        17 of 17 items passed
   PASS  faults       13 of 13 items passed, 865 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rbt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   signoff: 8352 s, up to 30102 MB in use on the machine (sampled every 20 s)

``make signoff`` printed "with uncommitted changes": the clock check writes its reports into
``runs/clocks``, whose committed copies were still those of ``616a592``; they are committed with
this record, equal to the clone's. ``b23d391`` commits the recorded ``runs/signoff.csv``.

Sign-off's figures of this run against release 1.0.1 (whole run of ``48bf154``) and the whole
run of ``a76e57f`` (moved pins, ``runs/26``), power on the workload at TT with the fixed 66 mW
inside ``macro_power_mw``:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0.1
     - ``a76e57f``
     - ``b4f5eb6``
   * - ``power_mw``
     - 203.49
     - 105.20
     - 104.94
   * - ``internal_power_mw``
     - 118.94
     - not in runs/26
     - 23.98
   * - ``switching_power_mw``
     - 15.33
     - not in runs/26
     - 11.92
   * - ``leakage_power_mw``
     - 3.22
     - not in runs/26
     - 3.04
   * - ``clock_power_mw``
     - 10.60
     - not in runs/26
     - 7.13
   * - ``sequential_power_mw``
     - 25.91
     - not in runs/26
     - 15.01
   * - ``combinational_power_mw``
     - 9.39
     - not in runs/26
     - 8.14
   * - ``macro_power_mw`` (macros' own, less the fixed 66 mW)
     - 157.59 (91.59)
     - 74.66 (8.66)
     - 74.66 (8.66)
   * - ``cell_power_mw`` (standard cells)
     - 45.90
     - 30.54
     - 30.28
   * - setup SS / TT / FF, func; shift SS
     - +13.6 / +116.2 / +161.6 ps
     - +11.5 / +114.3 / +168.1; +535.6 ps
     - +10.5 / +113.7 / +163.4; +492.5 ps
   * - hold SS / TT / FF, worst of both modes
     - +9.2 ps (FF)
     - +23.8 / +16.9 / +7.0 ps
     - +25.0 / +15.3 / +10.3 ps
   * - worst setup path, SS
     -
     -
     - ``rd_out[8]`` of bank 1's tag macro to ``u_queue.ppn_q[116]``, +10.5 ps
   * - worst hold, FF
     -
     -
     - ``write_tag_q[57]`` to ``wd_in[57]`` of bank 0's tag macro, +10.3 ps; receive inputs
       +21.4 ps func, +17.7 ps shift (``rx_data[239]``), ``rx_data[429]`` +54.6 and +50.9 ps
   * - cells, cell area, utilization of the fixed core
     - 136,129, 20,805.5 um², 65.4%
     - 117,480, 19,621.9 um²
     - 116,672, 19,591.7 um², 63.9%
   * - densest macro channel (floorplan check)
     - 66.3%
     - not in runs/26
     - 59.8%
   * - static IR drop, VDD / VSS
     - 1.49% / 1.64%
     - 1.41% / 1.33%
     - 1.26% / 1.96% (VSS worst at ``clkbuf_leaf_19__033720_``, 112.5, 200.9 um)
   * - DRC on sign-off's windows, stock markers not judged
     - clean, 81,585
     - clean
     - clean, 88,160
   * - lines, branches; mutants all, control; faults
     - 99.3%, 98.6%; 30/30, 19/20
     - 99.3%, 98.4%; 30/30, 18/20; 13/13
     - 99.3%, 98.4%; 30/30, 18/20; 13/13
   * - bench figures (rx beats, hit pieces, lanes, sustained, random page, latency)
     - 970, 2,000, 500, 500, 2,000, 12
     - the same
     - the same

``make -j 2 handoff`` in the same clone then passed every check (the steps that do not read
sign-off's outputs had run beside it at one job; the rest took 8 min):

.. code-block:: text

   PASS 2256 signal pins placed on the edges of their interfaces
   PASS LEF against DEF: 0 differences
   PASS hand-off timing func SS: 0 differences over 1.0 ps or missing figures
        (4,092 port checks compared with sign-off's figure for the same path)
   PASS hand-off timing func TT, func FF, shift SS, shift TT, shift FF: the same
   handoff_box_func_SS: PASS black box against flat: 0 differences over 5 ps
   handoff_box_func_FF: PASS black box against flat: 0 differences over 2 ps
   handoff_box_shift_SS, _TT, _FF and func_TT: PASS
   manifest: 77 files in build/flow/handoff/MANIFEST.txt, each at b4f5eb6

Not run
-------

- The run with sign-off's release bars (``make signoff SIGNOFF_BARS=--release``) on a clean clone
  of ``b23d391``: a whole run takes about 2 h 20 min, and it did not fit after this one.
- The clock arrivals on OpenROAD's extraction are not part of ``make check-clocks``; the 380.02 ps
  above came from a probe of the final database, one corner per session.
- The upsizing try's layout had no sign-off run; its figures are the flow's and the clock
  report's.
