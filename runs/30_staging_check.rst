Invalidation acknowledge while pieces wait for the formatter
============================================================

On the RTL of ``87dd24b`` an invalidation's acknowledge waited for host credits, or for the end of
an h reset, while three or more hit or replayed pieces translated before it waited in the block,
although none of them had started on the host port. The interface note (section ATS port) lets
the acknowledge wait only for the request port and the credits of pieces already started. The RTL
was mended in ``c436f80``, the testbench has cases that fail on ``87dd24b`` and pass on the mend
(``2a19a9c``), and the layout was made again by the flow with one change at the clock root
(``9641406``).

Cause and mend
--------------

Staging counted every hit result in its queue, the replay output and the replay engine's first
beat in ``holds_epoch`` until the formatter took the piece's first beat. The formatter takes a
new piece only when no first beat waits in its entry buffer, and its two pieces wait for credits
or for the end of the h reset, so the drain in ``rbt_ats_inv`` waited with them whether or not
the waiting pieces were covered. The range check was made in the formatter alone.

Staging now checks the translated pieces that wait in those twelve places against the active
range, one candidate a cycle in a three-cycle pipeline (select the page, compare, write the
verdict if the candidate still holds the same piece). A checked piece no longer holds the drain.
The verdict goes to the formatter with the first beat (``xbeat_t`` fields ``clear`` and
``cancel``): a covered piece is dropped there without a second check and is counted in
``CANCELLED`` by staging (event ``cancel_check``), and a piece that passed takes the new epoch
when the invalidation ends, as in the formatter, so the next invalidation checks it again.

With the waiting hits no longer holding the drain, ``+test=reset_q`` failed once: ``ats_up`` rose
at the very ``clk_h`` edge that sent the last beat of a started piece, where the interface note
gives the first ``clk_q`` edge after it.

::

  ERROR reset_q at core edge 97891: ats_up rose after a q reset while a started host write was
  still being sent (last beat so far at 97891)

The formatter released a started piece's epoch at the take of its last beat, one ``clk_h`` cycle
before the beat leaves the host port register; a hit waiting behind it had hidden this in every
earlier run. The started piece now holds its epoch until that edge (``started_tail``).

Tests
-----

The last steps of ``+test=invalidate`` and ``+test=reset_h`` cache pages A1 to A6 and P, hold six
one-beat writes in the block and send an invalidation of P 150 cycles later, which must be
acknowledged within 100 core cycles. Built in Verilator with the testbench of ``2a19a9c``:

.. list-table::
   :header-rows: 1

   * - case
     - RTL of ``87dd24b``
     - RTL of ``c436f80``
   * - six hits waiting for credits
     - 1,029 cycles (29 after the credits return), fails
     - 43 cycles
   * - six hits, the last on P (cancelled, counted once)
     - 1,029 cycles, fails
     - 41 cycles
   * - six replayed pieces waiting for credits
     - 1,026 cycles, fails
     - 42 cycles
   * - h reset held 5,000 cycles, hits received in it
     - 4,859 cycles (36 after ``rst_h_n`` rises), fails
     - 43 cycles
   * - h reset, hits waiting for credits as the pin falls
     - 4,883 cycles (33 after ``rst_h_n`` rises), fails
     - 37 cycles

The last case was measured on ``87dd24b`` in a scratch copy of the bench that went on after the
first failure; the committed run stops at the first. On ``c436f80`` the twelve runs pass with the
six figures unchanged, and ``+test=random`` passes with seeds 2 to 13 as well.

Sign-off's function checks on ``9641406`` (``--only lock,design,bench,mutants,coverage``) passed.
The RTL change gives a new mutant draw. Before the new cases were in, mutant 95 (``rep_clear``
never set by a passing check) survived; case 3 catches it. Two survive the draw:

- 21, bit 29 of an event counter stuck at 0. A counter reaches bit 29 only after 2^29 events,
  which no bench run of at most 200,000 cycles can give, and the counters are cleared by the core
  reset only, so no test at the ports can reach it.
- 103, the ``cmd_recent`` guard of one miss entry, which only changes which free entry a later
  miss takes (mutant 102 of the draw before).

Layout
------

The first flow run, with a single-cycle check, missed setup by 153.7 ps after the tree, on the
path from the candidate pointer through the 12:1 page select and the 45-bit range compare to the
verdict flops (1,112 ps of arrival against 958 ps required). The check was then pipelined. That
run met setup (+11.0 ps after the Vt swap) but failed the clock report at SS:

::

  clk_core  registers  27788    329.3   385.8    380     56.4     60  FAIL
    FAIL u_ats.u_cpl_gate.u_icg: 51 registers, 368.2 to 385.8 ps, worst skew 43.3 ps

The whole tree came about 30 ps later than on ``87dd24b``. The paths showed the cause at the root:
the tree builder had left the clock pin's buffer ``clkbuf_0_clk_core`` 90 um north of the pin
(10 um on ``87dd24b``), so the port's driver charged that wire (11.9 ps at the pin against 4.5) and
the buffer's slow input cost 41.7 ps against 27.3, and it had sized the root mux to the LVT
AO22x2 (SLVT before). The tree stage now places that buffer at the pin and gives the mux the SLVT
cell (``flow/cts_trial.tcl``, ``9641406``). The trial tree then read 281.3 to 377.0 ps against 292.4
to 390.3 ps, and the clock report passed.

.. list-table::
   :header-rows: 1

   * - figure
     - ``87dd24b`` (clean clone of ``cc4b76f``)
     - ``c436f80`` with ``9641406``
   * - synthesized cells, registers
     - 95,775, 30,017
     - 96,838, 30,126
   * - cells, cell area
     - 114,756, 19,500.9 um²
     - 117,310, 19,820.4 um²
   * - SLVT after the Vt swap
     - 4.70%
     - 4.57%
   * - setup at SS, hold at FF (flow)
     - +11.0 ps, +10.7 ps
     - +11.0 ps, +10.6 ps
   * - clk_core at SS (``make check-clocks``)
     - 297.4 to 348.7 ps, skew 51.3 ps
     - 312.8 to 366.9 ps, skew 54.2 ps
   * - final DEF md5
     - ``db51deb2``
     - ``6a251c98``

The layout is a new run of the flow from synthesis with the same outline, pins and macro places.
No ECO or metal change was needed, and no script of the earlier layout was left out of the flow.
The clean clone of ``9641406`` rebuilt the same final DEF.

Whole sign-off
--------------

A clean clone of ``9641406`` was built with ``make`` (same final DEF) and passed ``make signoff``: the
own checks (router and antenna counts, floorplan rules placed and routed, clock report at three
corners, hold cells, equivalence, scan shift, reset and clock simulations), then sign-off's whole
run with ``--record``, 7,231 s at four jobs with up to 27.8 GB in use.

::

  SIGNOFF PASS rbt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  note: 86851 markers lie in 14 rules that stock blocks break too, and are not judged
  note: survivor 21 (all): rtl/rbt_csr_count.sv:54: bit 29 of the value after 'count[i] <= '0;' stuck at 0
  note: survivor 103 (control): rtl/rbt_miss.sv:141: 'cmd_fired_index_q == INDEX_W'(i)' inverted

.. list-table::
   :header-rows: 1

   * - figure
     - clean clone of ``cc4b76f``
     - clean clone of ``9641406``
   * - power on the workload, TT; macros' own; cells'
     - 105.01; 8.70; 30.31 mW
     - 105.33; 8.70; 30.63 mW
   * - cell area
     - 19,500.9 um²
     - 19,820.4 um²
   * - setup, functional mode, SS / TT / FF
     - +11.0 / +108.9 / +155.9 ps
     - +11.1 / +111.2 / +164.7 ps
   * - setup, shift mode, SS
     - +551.8 ps
     - +523.2 ps
   * - hold, both modes, SS / TT / FF
     - +26.6 / +17.6 / +10.7 ps
     - +23.7 / +16.2 / +10.5 ps
   * - static IR drop, VDD / VSS
     - 0.89% / 1.14%
     - 0.89% / 1.09%
   * - hold buffers and delay cells; SLVT cells
     - 4,015; 5,390
     - 4,283; 5,360
   * - mutants, full draw; control draw
     - 30 of 30; 19 of 20
     - 29 of 30; 19 of 20
   * - coverage, lines; branches
     - 99.3%; 98.7%
     - 99.4%; 98.5% (coverage check alone on the same clone)
   * - bench figures
     - 970, 2,000, 2,000, 500, 12, 500
     - the same

Every 1.1 goal is met; the cell area keeps 179.6 um² of the 20,000 um² goal and the clk_core
insertion 13.1 ps of its 380 ps limit. The release bars were not run.

``make -j 3 handoff`` in the same clone then passed every check in 2,513 s: the plain timer on the
hand-off folder agrees with sign-off within 1.0 ps on 4,062 to 4,146 port checks per mode and
corner, the black box agrees with the flat design in both modes at SS, TT and FF (0 differences
over 5, 5 and 2 ps), the LEF against the DEF shows 0 differences, and the manifest lists 77
files, 76 of them built at ``9641406`` and the copy of the integration note from ``05b9f7a``.
