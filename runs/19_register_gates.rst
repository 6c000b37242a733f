Register clock gates
====================

Release 1.0.1 clocked most registers that have a load enable on every edge, through a hold
mux. In release 1.1 the register groups that share a load enable sit behind a clock gate in
the RTL (``rbt_clock_gate``, test enable on ``scan_en``), written like the gates that were
already there: the gated registers load in an ``always_ff`` on the gated clock, and the enable
is a flop or a few gates from flops. Where a group has a synchronous reset, the reset is part
of the enable. Where the exact load condition comes late, the gate takes a superset from flops
and the condition stays inside the block.

Gated groups
------------

The share is that of the gate's own clock edges at which its enable is 1, over the whole
``+test=workload`` run (8,459 core, 4,237 clk_h and 2,126 clk_q edges), measured by
``scripts/gate_activity.py --netlist`` at commit ``121aa00``.

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - gates
     - enable
     - enable from
     - open
   * - staging, result queue entries
     - 1,300
     - 10
     - a push to the entry
     - ``result_valid``, ``queue_tail``
     - 1.98%
   * - staging, list head, fields and tail per entry
     - 1,216
     - 32
     - a park of the entry or the end of its piece in the engine
     - park request, ``result_entry``, engine state, ``rep_ready``
     - 0.01%
   * - staging, free-slot maps and row queues
     - 576
     - 2
     - reset, a release or a possible push (``park_want`` for the late take)
     - ``pick_valid``, row count, park request
     - 0.95%
   * - staging, entry modes
     - 64
     - 1
     - reset or a taken command
     - ``cmd_valid``, ``cmd_ready``
     - 1.13%
   * - staging, replay engine
     - 63
     - 1
     - engine busy or first read
     - ``eng_state``, ``eng_first``
     - 1.89%
   * - staging, macro addresses and list write data
     - 61
     - 1
     - a park or a read requested
     - ``park_want``, ``read_want``
     - 0.95%
   * - region, lookup stage 1 and 2
     - 121, 280
     - 2
     - ``lookup``, ``s1_valid``
     - ``desc_valid``, in-flight count
     - 10.12%
   * - region, row read register
     - 128
     - 1
     - ``PROG_WAIT``
     - ``prog_state``
     - 0.02%
   * - control, event counters
     - 384
     - 12
     - reset or a step of the counter's event
     - ``seen``
     - 3.56%
   * - control, region index and data (clk_h)
     - 138
     - 1
     - reset, row read done or a register write
     - AXI state flops, ``prog_ack``
     - 0.71%
   * - control, read data (clk_h)
     - 32
     - 1
     - reset or ``read_now``
     - ``ar_have``, ``axil_rvalid``
     - 1.35%
   * - ATS, completion and invalidation queue entries (clk_q)
     - 204, 320
     - 8
     - a write to the entry
     - ``in_valid``, message type, write pointer
     - 0.47%, 0.00%
   * - ATS, outbound entries (clk_q)
     - 168
     - 2
     - room and the write pointer
     - ``out_room``, ``out_wr``
     - 49.13%
   * - ATS, outbound data (clk_q)
     - 79
     - 1
     - a waiting message (the port's ready still picks)
     - queue pointers
     - 1.88%
   * - ATS, completion, request hold, acknowledges (core)
     - 51, 75, 16
     - 3
     - ``cpl_pop``, request taken, ``ack_push``
     - handoff and drain flops
     - 0.47%, 0.47%, 0.00%
   * - ATS, invalidation record
     - 126
     - 1
     - reset, internal start, head pop, q reset or ``INV_LOAD``
     - invalidation state flops
     - 0.21%
   * - translation, completion register of the miss entries
     - 84
     - 1
     - ``cpl_valid`` and ``cpl_ready``
     - handoff flops of both sides
     - 0.47%
   * - translation, valid bits and victim pointer per bank
     - 1,032
     - 4
     - reset, q-reset clear, pending walk clear or fill write
     - ``clear_pending_q``, ``fill_write_q``
     - 1.08%
   * - splitter, write queue and new-write fields
     - 216, 26
     - 2
     - a new or finished write, ``accept``
     - realigner and descriptor flops
     - 19.75%, 10.12%
   * - formatter, page, PASID and epoch of the entry and gearbox pieces
     - 66, 66
     - 2
     - capture or relabel, first move or relabel
     - entry buffer and check flops
     - 19.78%
   * - formatter, gearbox byte enables, address and flags
     - 175
     - 1
     - ``write``, as the gearbox data gates
     - entry buffer and credit flops
     - 55.50%

That is 7,067 more registers behind 89 more gates. The ATS outbound entries are written at
every clk_q edge while there is room, so their gates halve their clocking and no more. The
workload's run also holds the one-beat writes of the lookup-rate phase, which is why the region
stages see a descriptor in a tenth of the cycles.

Left ungated
------------

- Miss-entry counters ``u_miss.count_q`` (320) and the per-entry state, stale and pending
  flags (224). Their load is decided at admission in the same cycle, and no registered superset
  exists. ``count_q`` ends sign-off's worst setup path of 1.0.1.
- Head write and order registers of the translation unit (``head_match_q``, ``head_need_q``,
  ``head_lane_q``, ``head_need_sum_q``, ``order_bank_q``, ``order_last_q``, 126). Their enables
  are the admission and the take.
- Walk range registers of the translation unit (``walk_vpn_q``, ``walk_mask_q``,
  ``walk_pasid_q``, three flags and the bank, 115). They were gated by ``inv_take`` and then returned to the
  plain clock: the translation unit bench (``tests/unit/rbt_xlate_split.sh``) raises
  ``inv_valid`` with a non-blocking assignment at the clock edge, which the simulator lets the
  flops sample at that same edge, while the gate's latch has already closed. The walk then ran
  on an empty range and four checks failed. In the block ``inv_valid`` is a flop, and the
  top-level bench passes either way. The walk registers can be gated once that bench drives its
  inputs away from the edge.
- Staging head register ``result`` and its entry one-hot (162), and the per-entry
  ``list_busy``, ``head_open`` and ``entry_idle`` bits (96). They load every cycle.
- The ATS response register ``in_data`` (84) and the AXI write data, strobes and addresses
  (56). Their load is a handshake with an input port, and the only flop superset, the ready, is
  1 while idle.
- ``park_entry`` (2), the staging write-data select. Behind the access gate its clock passed
  the gate and two more buffers (361.7 ps at SS) and it ended the worst path at global route in
  a trial build (``park_entry[0]`` to ``wd_in[35]`` of a staging macro, -20.3 ps), so it went
  back to the plain clock in ``4de14ed``.
- Groups of fewer than about ten registers, and registers such as ``u_csr.u_count.seen`` that
  load every cycle. In all 1,930 registers stay on an ungated clock.

Synthesis and registers behind a gate
-------------------------------------

Each row is ``make synth`` and ``scripts/gated_registers.py build/flow/1_synth.v`` at the
commit named. Slack is synthesis's own estimate by ideal clocks.

.. list-table::
   :header-rows: 1

   * - commit
     - cells
     - area (um2)
     - registers behind a gate
     - register gates
     - synthesis slack (ps)
   * - ``87892aa`` (base)
     - 99,697
     - 45,862.1
     - 21,001 of 29,998
     - 135
     - -304.1
   * - ``647ac58`` staging
     - 98,304
     - 45,723.2
     - 24,283
     - 182
     - -285.4
   * - ``8216626`` idle units
     - 94,927
     - 45,448.1
     - 27,521
     - 219
     - -512.5
   * - ``351480e`` splitter and formatter
     - 94,916
     - 45,446.5
     - 28,070
     - 224
     - -316.5
   * - ``4de14ed``, ``121aa00``
     - 95,033
     - 45,487.3
     - 28,068
     - 224
     - -152.3

The synthesis slack moves by hundreds of picoseconds between steps because the tool gives up on
a clock that it misses by far (FLOW-042) and then aims at other paths; its latest path was the
region's end adder at ``8216626`` and an older splitter gate enable at ``351480e``. The 22 macro
gates and the four divided-clock gates are not counted as register gates. Register names are
kept, except that the arrays now written per entry (``queue_mem``, ``list_head``,
``head_field``, ``list_tail``, ``cpl_mem``, ``inv_mem``, ``out_mem``) are packed, as the miss
entries' keys already were, and their flops take flat indices.

Averaged over the workload run, with each register counted at the edges of its own clock, the
registers that see a clock edge fall from 12,364 (8,997 ungated and 3,367 of 21,001 gated, at
``87892aa``) to 5,652 (1,930 and 3,722 of 28,068, at ``121aa00``). Sign-off's power check needs a
routed layout and was not run on this branch; on the merged layout the registers' power fell
from 25.7 to 14.9 mW (``runs/24_power_recovery.rst``, step b).

Timing
------

The flow of the branch base does not reach global route: ``make groute`` at ``87892aa`` stops
in the clock tree (``cts_trial.tcl`` line 226, ``min`` of an empty list), because with the
gates in the SRAM wrappers no macro clock pin is left for the script to hang on a branch. The
flow on this branch stops at the same line. The last stage that both reach is the placement:

.. list-table::
   :header-rows: 1

   * - 3_3_place, ideal clocks, before repair
     - ``87892aa``
     - ``4de14ed``
     - ``121aa00``
   * - setup WNS / TNS (ps)
     - -155.3 / -83,662.9
     - -83.5 / -17,803.5
     - -206.9 / -234,556.9
   * - clk_h setup WNS (ps)
     - +63.2
     - -47.8
     - -113.3
   * - instances, cell area (um2)
     - 117,103, 19,301.9
     - 111,226, 18,762.1
     - 111,552, 18,674.5

``4de14ed`` and ``121aa00`` synthesize to the same logic and differ only in flop names, so this
stage's figures are mostly placement noise. Its worst paths are the admission and head-match
paths of 1.0.1 (``head_q`` to ``head_match_q``, ``stale_q`` to ``count_q``). The clk_h misses
run from ``rst_h``, a core flop, into ``axil_rdata`` through the reset's buffer tree, which
repair had not yet touched.

To see the gates behind a clock tree, both commits were also built to global route in
throw-away copies whose ``cts_trial.tcl`` skips the two macro-arrival figures when there is no
hung macro (two lines, not committed), at six threads. The macro clocks then run on their own
branches, as at the base, so these are trial figures only.

.. list-table::
   :header-rows: 1

   * - trial global route, SS
     - ``87892aa``
     - ``4de14ed``
     - ``121aa00``
   * - setup WNS / TNS (ps)
     - -45.7 / -933.7
     - -10.8 / -15.6
     - -33.7 / -3,046.8
   * - failing endpoints (core)
     - 87
     - 4
     - 340
   * - clk_h, clk_q setup WNS (ps)
     - +47.9, +62.0
     - +61.1, +58.5
     - +62.7, +104.0
   * - hold WNS (ps)
     - +6.6
     - +6.2
     - +1.2
   * - instances, cell area (um2)
     - 134,887, 20,559.2
     - 131,498, 20,192.2
     - 132,125, 20,292.8
   * - clock buffers, mean register arrival at CTS
     - 1,475, 323.8 ps
     - not kept
     - 1,843, 345.1 ps

The worst 20 setup endpoints were listed in each trial (``report_checks -group_path_count 20
-endpoint_path_count 1`` after a new global route in the same session, which moves slacks by a
few picoseconds from the stage report):

- ``87892aa``: the reset flop ``rst_core`` into the walk state and range registers, the
  miss entries' completion register and the event register, -21.7 to -48.0 ps.
- ``4de14ed``: the miss entries' info register, ``head_match_q`` and staging's ``result``,
  -6.6 to +3.3 ps, and one gate enable, ``u_miss.g_entry[20].u_ppn_gate`` (+2.9 ps). Its enable
  is the completion logic of 1.0.1, unchanged, launched from ``state_q[6]`` at 366 ps while the
  gate's clock arrives at 227 ps.
- ``121aa00``: all twenty are gate enables of 1.0.1, the miss entries' key gates and the
  result register's gate (-25.2 to -35.8 ps), all from ``head_match_q[6]``. Their enable is the
  admission, 23 cells on the path read, and the gate's clock leads the launching flop by about
  150 ps. These were
  the class that runs/15 found; at the base trial they stood at -4.9 ps. With 89 more gates the
  trial tree holds 368 more buffers and the mean register arrival is 21 ps later, which takes
  that much more from every gate high in the tree. The enables were not changed here, because
  they are the admission path. They need the placement of the gate clocks that the flow is
  being changed for, and should be read again on its first routed build.

Every enable of a gate added here had at least +39.9 ps at SS in the ``121aa00`` trial
(``u_stage.g_queue[2]``) and +41.9 ps in the ``4de14ed`` trial.

Checks
------

- ``signoff run signoff/rbt.toml --only lock,design,bench -j 4 --out build/signoff/bench`` passed
  at every RTL commit with the six figures unchanged (970, 2000, 2000, 500, 12, 500).
- Unit benches on the units changed: ATS and control (``tests/unit/rbt_ats_csr.sh 4``),
  translation and splitter (``tests/unit/rbt_xlate_split.sh``), and staging, region and
  formatter built by hand, all pass. The region bench had missed ``scan_en`` since the macro
  gates and did not build before this work.
- ``signoff run ... --only rtl,structure -j 4 --out build/signoff/rtl -D flow=build/flow`` does
  not run without a layout (``files.def``: no final DEF). With ``-D
  def=build/flow/3_3_place.def`` at ``121aa00`` both passed: 1,377 outputs, 30,022 registers'
  next states and 29,998 clocks and resets proved equal to the RTL, no unlisted latch, loop or
  undriven net. At ``4de14ed`` the rtl check could not read the RTL, whose per-entry gated arrays
  became memories with a write port on each clock; ``121aa00`` packs them.
- ``scripts/gated_registers.py`` failed, as it must, on three altered copies of the base
  netlist (one gate's test enable renamed, the root mux renamed, the file cut short) and on a
  missing file.
  ``scripts/gate_activity.py`` failed on an unknown test.

Not run: sign-off's power, gatesim, coverage and mutants, equivalence of a routed netlist, the
scan shift simulation, and the project flow past placement.
