RTL repair: invalidation drain, completion order, cache fill, h reset count, replay order
==========================================================================================

Five defects of the RTL laid out for release 1.1 (layout of ``8d7201c``, RTL of ``36a3398``) were
each shown at the ports. They were mended in one change of the RTL (``87dd24b``), each with a test
in the project's testbench that fails on the RTL of ``36a3398`` and passes on the repair, and the
layout was made again by a new run of the flow.

Defects and mends
-----------------

.. list-table::
   :header-rows: 1

   * - defect
     - cause
     - mend
     - test, and its failure on ``36a3398``
   * - an invalidation acknowledged, and ``ats_up`` raised after a q reset, while 30 of a
       started 4 KiB piece's 32 beats still had to go to the old PPN
     - ``holds_epoch`` of the formatter counted only the entry-buffer and gearbox pieces;
       ``started_open`` was not counted
     - a started piece that has not passed the active invalidation holds its epoch until its
       last beat is taken (``rtl/rbt_fmt.sv``)
     - ``+test=invalidate``: acknowledged at edge 58427, last beat at 58767;
       ``+test=reset_q``: ats_up rose at 94835, last beat later
   * - a completion used although an invalidation of its page reached the port before it and
       waited behind another
     - completions were popped from their queue whatever invalidations waited in theirs
     - each queued completion counts the invalidations ahead of it not yet taken by the walk and
       is handed over at zero (``rtl/rbt_ats.sv``)
     - ``+test=invalidate``: host write with the PPN of a completion taken after the
       invalidation (edge 59333); ``STALE_COMPLETIONS`` +0 instead of +2
   * - a page cached in two ways of a set, and a hit sent to the OR of the two PPNs
     - the fill chose its victim without looking for a valid way of its own page
     - a fill of a page already valid in its set replaces that way (``rtl/rbt_cache_bank.sv``)
     - ``+test=miss``: host write to a PPN that no completion gave, in both cases of the
       defect (edges 93457 and 1125)
   * - a piece cancelled in the first cycle of an h reset counted in ``CANCELLED`` and in
       ``HOST_DROPS``
     - the drop count added every live piece without taking out the one cancelled in that cycle
     - a piece cancelled in that cycle is counted as cancelled only (``rtl/rbt_fmt.sv``)
     - ``+test=reset_h``: 1 piece gone, both counters up by 1 (edge 28087)
   * - a new hit of a page sent before the replay of an older one-beat piece of that page
     - staging reported an entry idle once its last beat was in the replay output register,
       before the formatter took it, and the miss entry was freed
     - the entry stays busy while its beat waits in the replay output (``rtl/rbt_stage.sv``)
     - ``+test=credits`` (edge 17087) and ``+test=reset_h`` (edge 55185): a host write that
       matches no piece in order

On the RTL of ``36a3398`` five of the twelve runs fail; on the repair all twelve pass, in Verilator
and in the simulator. The twelve runs take 13.8 s in Verilator, against 11.4 s before. The
testbench's q reset cases now give ``ats_up`` from the last beat of every started piece, as the
interface note does.

Mutants
-------

Sign-off's mutants check on the repaired RTL with those tests (``--only
lock,design,bench,mutants,coverage``) caught 29 of 30 in the full draw and 18 of 20 in control
logic. The new survivor, mutant 8, inverts the guard of the arrival write of completion-queue
slot 3 in ``u_ats.inv_ahead``; the completion test put P's completion in the same slot in every
round. It now fills the queue so that P's completion meets each of the four slots (``3ed0a4c``).
Mutant 96, a survivor since the register clock gates, holds the load condition of the
formatter's entry-page register at 1; a step in ``+test=invalidate`` now ends an invalidation
with a piece in the formatter entry and another offered behind it, and a second invalidation
then shows the wrong page (``cc4b76f``). Both are caught by ``+test=invalidate``: 30 of 30 and
19 of 20, with mutant 102 (``cmd_recent``, which only changes which free miss entry a later miss
takes) as the only survivor, lines 99.3% and branches 98.7%. The twelve runs take 13.0 s.

Found and left open
-------------------

Two testbench probes saw an invalidation's acknowledge wait for host credits although no piece
had started: with no credit, hits of other pages waiting in the block, and an invalidation of a
page that none of them uses, the acknowledge had not come after 3,000 cycles, on the RTL of
``36a3398`` and on the repair. The interface note allows the acknowledge to wait only for the
credits of pieces already started. By reading the RTL, staging counts a hit translated before
the invalidation in ``holds_epoch`` until the formatter takes its first beat, and the formatter
takes no new piece while a first beat waits in its entry. This is not among the five defects
mended here, and no failing check was added; the new steps return credits before they wait for
an acknowledge.

Layout
------

The flow ran from synthesis on the repaired RTL with the same settings, outline, pins and macro
places. Synthesis gave 95,775 cells (30,017 registers), against 95,033 for ``36a3398``. The
layout report of the final database, against the same flow on ``36a3398``:

.. list-table::
   :header-rows: 1

   * - figure
     - ``36a3398``
     - repair (``87dd24b``)
   * - cells, instances
     - 116,672, 120,318
     - 114,756, 118,402
   * - cell area
     - 19,591.7 um²
     - 19,500.9 um²
   * - utilization, SLVT
     - 63.89%, 4.52%
     - 63.78%, 4.70%
   * - setup at SS, hold at FF (flow)
     - +11.0 ps, +10.5 ps
     - +11.0 ps, +10.7 ps
   * - clk_core at SS (``make check-clocks``)
     - 321.2 to 378.7 ps, skew 57.5 ps
     - 297.4 to 348.7 ps, skew 51.3 ps
   * - hold buffers and delay cells
     - 5,551
     - 4,015

The tree builder's result on the new netlist came out 30 ps earlier and 6 ps tighter at SS, so
the functional ECO slowed no clock leaf (skew on its extraction 52.4 ps, under its 55 ps
threshold) and hold repair needed 1,536 fewer cells. The repaired RTL needs no ECO or metal
change of its own, and no script of the earlier layout was left out of the flow.

Sign-off
--------

Commit ``cc4b76f`` (the repaired RTL with the tests above) was cloned into an empty folder with
the lock folder beside it and built with ``make`` (final DEF md5 ``db51deb2``, the same as the
flow's build in the working tree), and ``make signoff`` ran the project's own checks and the
whole sign-off with ``--record``. ``make check-clocks`` rewrote the clock reports in ``runs/clocks``
before the run, so the run names the commit "with uncommitted changes"; those reports are the
ones committed in ``c091286``.

.. code-block:: text

   PASS check-route, check-floorplan, check-floorplan-routed, check-clocks, hold-cells,
        equiv, scan-sim, reset-sim, clock-sim
   SIGNOFF PASS rbt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   figures: ... synth_cells=95753 cell_area_um2=19501 power_mw=105.01 setup_slack_ns=0.010968
   hold_slack_ns=0.010698 timed_endpoints=1.6024e+05 macro_own_power_mw=8.6998 cell_power_mw=30.312
   signoff: 7622 s, up to 28175 MB in use on the machine (sampled every 20 s)

Every check passed: goals 17 of 17, faults 13 of 13, mutants 30 of 30 and 19 of 20 (survivor
102), lines 99.3% and branches 98.7%, IR drop 0.89% on VDD and 1.14% on VSS, DRC clean on the
164 drawn windows (87,150 markers in 13 rules that stock blocks break too, not judged), LVS
passes. The recorded figures are in ``runs/signoff.csv`` (``79d6f78``).

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 goal
     - whole run of ``b4f5eb6``
     - whole run of ``cc4b76f``
   * - power on the workload, TT
     - ≤ 116 mW
     - 104.94 mW
     - 105.01 mW
   * - macros' own power; cells' power
     - ≤ 10 mW; ≤ 40 mW
     - 8.66; 30.28 mW
     - 8.70; 30.31 mW
   * - cell area
     - ≤ 20,000 um²
     - 19,591.7 um²
     - 19,500.9 um²
   * - setup at SS; hold at FF
     - ≥ +8.6 ps; ≥ +4.2 ps
     - +10.5; +10.3 ps
     - +11.0; +10.7 ps
   * - static IR drop, VDD / VSS
     - ≤ 2%
     - 1.26% / 1.96%
     - 0.89% / 1.14%

``make -j 3 handoff`` in the same clone then passed every check. Its views, SDCs and latency file
were built before the clone took the two testbench commits, so the manifest names ``51e075a``
for 76 of its 77 files; ``51e075a`` and ``cc4b76f`` differ only in ``tb/``.

.. code-block:: text

   PASS LEF against DEF: 0 differences
   handoff_box_func_SS: PASS black box against flat: 0 differences over 5 ps
   handoff_box_shift_FF: PASS black box against flat: 0 differences over 2 ps
   (and likewise func TT and FF, shift SS and TT)
   PASS hand-off timing func SS: 0 differences over 1.0 ps or missing figures
   (and likewise func TT and FF, shift SS, TT and FF)
   4151 port checks compared with sign-off's figure for the same path; 146 input checks end at a register
   whose worst path in sign-off starts elsewhere and is no better than the port's.
   PASS handoff_timer: 37 files opened, none outside build/flow/handoff but the timer's own runtime

Not run: the run with sign-off's release bars, since release 1.1 is not released. Gate-level
runs of the new testbench steps were made only by sign-off's gatesim and faults checks.
