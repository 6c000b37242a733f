Kilwinning-RBT plan
===================

Kilwinning-RBT is the receive buffer translation block of a dual-port 400G RDMA NIC, one per
port. It takes write payload from the transport parser, checks it against a region table, cuts
it into pieces at 4 KiB page boundaries, translates each piece through an ATS-backed cache and
sends the pieces to the host fabric as 1024-bit posted writes. It is one flat level, ``rbt``,
on ASAP7 at 1.5 GHz with on-block ÷2 and ÷4 clocks, about 85,000 instances and 30 SRAM macros.
What is seen at the ports is in the interface note. This note is the specification of the
inside.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - job
     - macros
   * - ``rbt_clock_gen``
     - all
     - scan root mux, phase counter, ÷2 and ÷4 clock gates, forwarded clocks, reset synchronizers
     -
   * - ``rbt_rx``
     - core
     - receive input register, descriptor capture, receive data FIFO
     -
   * - ``rbt_region``
     - core
     - region table lookup and check, row access, clear after reset
     - 4 × fakeram_256x128
   * - ``rbt_split``
     - core
     - pieces, piece queue, byte realignment, eastward bus source
     -
   * - ``rbt_xlate``
     - core
     - two lookup lanes, bank steering, admission and reservation, fill and walk arbitration
     -
   * - ``rbt_cache_bank`` × BANKS
     - core
     - 64 sets × 4 ways, valid bits, same-cycle tag compare, invalidation match
     - 2 × fakeram7_64x256 each
   * - ``rbt_miss``
     - core
     - 8 miss entries per bank, entry match and lifecycle, ATS tags, generation
     -
   * - ``rbt_stage``
     - core
     - eastward bus end, result queue, 32 KiB staging buffer, piece lists, park and replay
     - 8 × fakeram_256x128, 2 × fakeram_256x64
   * - ``rbt_fmt``
     - core, h
     - invalidation check of waiting pieces, packing into 128-byte beats, gearbox, credits, host port
     -
   * - ``rbt_ats``
     - q, core
     - ATS ports, request, completion and invalidation queues, invalidation control, epoch
     -
   * - ``rbt_csr``
     - h, core
     - AXI4-Lite slave, registers, row access, counters, interrupt
     -

SRAMs, clock gates, the clock mux and the reset synchronizers sit behind the wrappers ``rbt_sram_*``,
``rbt_clock_gate``, ``rbt_clock_mux`` and ``rbt_reset_sync``. The records that
pass between units are in ``rbt_pkg``, and ``rbt.sv`` wires the units.

Sizes
-----

- ``BANKS`` is 4 (accepted 4 to 8). The first synthesis at 8 banks gave 176,000 cells and
  49,000 registers, twice the planned size, and at 4 banks with the staging and formatter
  registers cut the block synthesizes to 94,000 cells and about 111,000 instances after the
  clock-tree trial. The pipeline registers added for timing closure bring it to 98,619 cells
  (29,998 registers, sign-off's count) and 139,775 instances in the routed layout of release 1.0
  (136,129 cells, 3,624 taps, 22 macros; runs/16, commit ``39d5a45``), most of the growth being
  hold buffers and repair. The planned size is corrected to
  that figure, and the block has 22 macros
  (12 fakeram_256x128, 8 fakeram7_64x256, 2 fakeram_256x64). Every flop costs two cells on
  ASAP7, because the scan flop has only an inverted output. Bank = VPN mod ``BANKS``, set = VPN bits 8:3, so the two
  pieces of a write, whose VPNs differ by one, never share a bank.
- A tag is ``{VPN[44:9], VPN[2:0], PASID}``, 59 bits, which keeps the tag exact for every
  accepted ``BANKS``. A data word is ``{PPN[39:0]}`` in a 64-bit way. Four ways make one
  256-bit macro word of 64 sets.
- A write is at most 4096 bytes, so it makes at most two pieces and 65 receive beats, and its
  realigned pieces need at most 66 staging slots of 64 bytes.
- Staging holds 512 slots in two groups of four fakeram_256x128 (a slot is one row across the
  four macros of a group). Each piece-list macro holds one 64-bit entry per slot of its group:
  next slot, byte count and the piece header.
- The generation is 4 bits. It is cleared by the core reset and incremented by each q reset.
  ``ats_up`` is low across both, and the controller forgets all requests when it falls, so a
  completion of an older generation can only meet the block after 16 q resets with no core
  reset and a controller that broke the rule. The increment comes as the q logic enters reset,
  so a q reset that starts while the q logic is still in reset from an earlier one, or from a
  core reset, leaves the generation unchanged.

Data path
---------

Region check and translation start together from the receive input register. The descriptor of
each write goes to ``rbt_region`` and ``rbt_split``. The payload waits in the receive data FIFO
(16 beats) until its write is admitted.

``rbt_split`` turns each descriptor into one or two pieces in its piece queue. The head of
``rbt_xlate`` holds one write, and its two lanes take that write's pieces, the first in lane 0
and the second of a page-crossing write in lane 1, each steered to its bank; the two pieces of a
write never share a bank. One write is admitted per cycle, so the lanes look up two pieces in a
cycle for a page-crossing write and one for a one-piece write (Throughput). A bank reads its
tag and data macros in one cycle, and the tag compare and way select finish in that cycle into
a register.

Admission is at write boundaries. The write at the head is admitted when its region verdict and
the lookup results of all its pieces are known, and each piece that missed either joins a live
entry of its page or holds a free entry of its bank, and the slots for all its missing pieces
are reserved. A faulted write is admitted as dropped and its data is discarded in the splitter.
No piece of an admitted write ever waits for a resource that only a replay frees, so a receive
stall cannot block a replay. Hits reserve nothing.

Admitted data leaves the FIFO into the realigner, which shifts it to the 64-byte grid of the
host address. Realigned beats travel east on one 512-bit bus in one cycle into a 4-beat east buffer with a
credit return, so that no ready signal crosses the die. At the east end each piece meets its
lookup result from the result queue. A hit goes to the formatter, a miss is written into the
slots of its entry's list, and its entry is told when the piece has parked.

The formatter takes whole pieces from hits and replays by round robin, checks each piece
against the active invalidation from the cycle after it enters, and packs pairs of 64-byte beats into 128-byte
host beats. A gearbox of two host beats hands them to the clk_h host port register at each
clk_h edge when a credit is held.

Miss entries
------------

Each bank has 8 entries in the states free, waiting, replaying and draining, with a flag
stale.

- Allocation happens at admission and is visible to the next cycle's match. The match compares
  the piece's VPN and PASID with every live entry of its bank that is not stale.
- An entry counts the pieces that joined it and have not finished parking. Each park reported
  by ``rbt_stage`` takes one off.
- A completion of a waiting entry sends ``CMD_REPLAY`` with the PPN to staging, starts a fill
  of the cache, and moves the entry to replaying. Staging sends the entry's list, including
  pieces that join and park later, until the list is empty. Completions wait while an
  invalidation compares and marks the entries, and a completion leaves the ATS queue only
  when every invalidation that reached the port ahead of it has been taken.
- An entry is freed when its list is empty, its count is zero, and its completion has arrived,
  and ``CMD_FREE`` is sent. Staging reports each entry's list empty and idle only after it has
  appended every park that it has reported and the formatter has taken the entry's last beat
  from the replay output, so a later hit of the page never overtakes the replay. No entry is freed while an invalidation compares
  and marks the entries, because a mark written after the free would cancel the list of a free
  or reused entry.
- A stale entry accepts no joins. ``CMD_CANCEL`` makes staging free its list without sending,
  counting each piece. A waiting stale entry stays allocated until its completion arrives, which
  is then discarded, so that its tag is never reused while the request is outstanding.
- A fault completion cancels the list like a stale entry and frees the entry.
- A q reset marks every entry that has its completion stale, and every waiting entry sends its
  request again under the new generation.

A fill is a read-modify-write of the set in three cycles. It reads the set, registers the merged
word and the victim way, and writes both macros. The victim is the way that already holds the
fill's page if one is valid, else the lowest invalid way, else the round-robin way, so a page is
never valid in two ways of a set. Lookups of the bank wait in all three cycles,
so a lookup finds the set either before or after the fill. A lookup in the merge cycle would
read the old word after the entry may already be freed, and request the page again. Fills wait
from the cycle in which an invalidation is taken until its walk reads are over. A fill read
that has already started writes two cycles later, before the first walk read. A fill whose
entry is stale by its write cycle is dropped.

Invalidations
-------------

``rbt_ats`` takes one invalidation at a time from its queue. Completions and invalidations have
queues of their own. Each queued completion counts the invalidations that reached the port ahead
of it and are not yet taken, and it is handed to the miss entries only when that count is zero,
so it always finds the marks of those invalidations. An invalidation never waits for a
completion.

1. It sends the range to ``rbt_xlate``. In the cycle after the take every live entry is compared
   with the range, and in the next cycle the entries that matched are marked stale and a
   ``CMD_CANCEL`` is queued for each. Completions and frees wait in both cycles, so no entry
   changes state between its compare and its mark. An entry allocated in the compare cycle is
   not marked. Its request leaves after the invalidation was taken, so the answer carries the
   new mapping.
2. The walk reads start in the cycle after the marks are written, three cycles after the take.
   The walk clears the valid bits of matching ways, in one set of one bank for a one-page
   invalidation, and in every set of every bank in parallel (64 cycles) for a larger one. Each
   set is compared in the cycle after its read, and its valid bits are written one cycle
   later. A lookup compare in that cycle takes the pending clear out of the valid bits that it
   reads, so every lookup that reads a set after its walk read sees the clear. Lookups wait
   while a bank walks.
3. ``inv_done`` is returned when the walk is over and every ``CMD_CANCEL`` has been accepted.
   The epoch bit then flips.
4. Every piece carries the epoch at which its valid bits were read, or at which its replay was
   read from staging. Each of ``rbt_xlate``, ``rbt_stage`` and ``rbt_fmt`` reports whether it
   holds a piece of each epoch that has not yet been checked against the active invalidation,
   or, in the formatter, that has started on the host port without having passed that check and
   has beats still to send. A piece whose epoch is the old one and whose page and PASID are in
   the active range is cancelled. Staging checks the translated pieces that wait in its result
   queue, its replay output and its replay engine, one of these twelve places per core cycle,
   and sends a covered piece on to the formatter marked for dropping. The formatter checks the
   pieces that it captures unchecked. Its range compares are registered, so such a piece is
   first checked in the cycle after it is captured, and no piece is checked in the first cycle
   of an invalidation. Until a piece of the old epoch has passed its check it does not start on
   the host port.
5. When no unit holds a piece of the old epoch, the acknowledge is queued and the invalidation
   ends. A started piece is sent whole, so the acknowledge waits for the host credits of its
   remaining beats, and for the ``clk_h`` edge at which its last beat leaves the host port
   register. Pieces that wait for the formatter, behind credits or an h reset, hold the
   acknowledge only until they are checked.

One epoch bit is enough, because the next invalidation starts only after the previous one has
drained every piece of the epoch before it. A piece translated after the walk has the new epoch,
so it is never cancelled by an invalidation that it did not see.

A q reset makes ``rbt_ats`` run an internal invalidation of every page in every PASID without an
acknowledge, once the reset is released. An invalidation in progress at the reset widens to every
page and drains without an acknowledge first. The formatter sees the wider range one cycle late,
so a piece that passes its check in that cycle either starts while ``ats_up`` is still low or is
checked again by the internal invalidation. The ATS port stays in reset, with ``ats_up`` low,
until the internal invalidation has drained, so the controller may treat an unacknowledged
invalidation as done once ``ats_up`` is 1 again.

A piece still waiting at admission when a walk ends, or while the q reset is asserted, is marked,
and a marked hit is admitted as a miss. Pieces waiting at admission are therefore not counted in
``holds_epoch``, and an acknowledge never waits for a write that waits for a miss entry. Every
translated piece that has not started is checked against the active invalidation until it passes
or is cancelled, not only once, so a piece waiting for host credits is still cancelled. A piece
that staging has checked carries the verdict into the formatter with its first beat and is not
checked there again. When an invalidation ends, the pieces that passed it, in staging and in the
formatter, take the new epoch and are checked by the next one.

Unit connections
----------------

Every connection between units is registered on at least one side, and no ready signal
crosses the die. Records are those of ``rbt_pkg``.

.. list-table::
   :header-rows: 1

   * - from, to
     - signals
     - rule
   * - rx to region and split
     - ``desc_valid``, ``desc``, ``desc_region_ready``, ``desc_split_ready``
     - one descriptor per write, held until both have taken it
   * - rx to split
     - ``beat_valid``, ``beat_ready``, ``beat_data``, ``beat_eop``
     - raw payload beats in order
   * - region to xlate
     - ``verdict_valid``, ``verdict``, ``verdict_ready``
     - one verdict per write, in order
   * - split to xlate
     - ``piece_valid[1:0]``, ``piece0``, ``piece1``, ``piece_take[1:0]``
     - the two oldest pieces; ``piece1`` and ``piece_take[1]`` only with the first
   * - xlate to split
     - ``admit_valid``, ``admit_drop``
     - one pulse per write in order; a dropped write's beats are discarded up to ``rx_eop``
   * - split to stage
     - ``bus_valid``, ``bus_beat``, ``bus_credit``
     - realigned beats; the splitter starts with ``BUS_CREDITS`` and each ``bus_credit`` pulse
       returns one
   * - xlate to stage
     - ``result_valid[1:0]``, ``result0``, ``result1``, ``result_room``
     - one result per piece of each admitted write, in piece order, pushed no later than its
       admission; up to two in a cycle in which ``result_room`` is 1
   * - xlate to stage
     - ``cmd_valid``, ``cmd``, ``cmd_ready``
     - ``CMD_REPLAY``, ``CMD_CANCEL`` and ``CMD_FREE`` for one entry
   * - stage to xlate
     - ``park_done_*``
     - a parked piece is in its entry's list, at most one per cycle
   * - stage to xlate
     - ``entry_idle``
     - list empty and nothing in flight, registered, never 1 for an entry with a reported park
       still in its list
   * - stage to xlate
     - ``slot_release``
     - slots freed in the cycle, for the reservation counter
   * - stage to xlate
     - ``info_bank``, ``info_entry``, ``info``
     - ``info`` holds the PPN, VPN and PASID of the selected entry from the second cycle after the select changes
   * - xlate and ats
     - ``req_*``, ``cpl_*``
     - requests and completions, valid and ready
   * - ats to xlate
     - ``inv_valid``, ``inv``, ``inv_ready``, ``inv_done``
     - one invalidation at a time; ``inv_done`` when the walk is over and every cancel is
       accepted
   * - ats to all
     - ``epoch``, ``inv_active``, ``inv_check``
     - the epoch at tag reads and replay reads, and the active range with the epoch that it
       cancels
   * - xlate, stage, fmt to ats
     - ``holds_epoch[1:0]``
     - bit e is 1 while the unit holds a piece of epoch e that has not been checked, or a
       started piece of epoch e with beats to send
   * - stage to fmt
     - ``hit_*``, ``rep_*``
     - beats of whole pieces, valid and ready; the first beat carries the check's verdict
       (``clear``, ``cancel``)
   * - region and csr
     - ``prog_req``, ``prog_write``, ``prog_index``, ``prog_wdata``, ``prog_ack``,
       ``prog_rdata``
     - four-phase handshake, ``prog_ack`` follows ``prog_req``
   * - all to csr
     - ``events``
     - one pulse per event and core cycle, ORed at the top

Staging and the formatter cancel a piece that has not started when ``inv_active`` is 1, its VPN lies
in the range, its PASID matches or ``any_pasid`` is 1, and its epoch equals ``inv_check.epoch``. Before the
epoch flips every piece has that epoch, and after it only the pieces translated before the walk
ended do.

Pipeline
--------

Core cycles from the edge that takes the first receive beat (edge 0), for a hit, with no
contention. The first host beat of a write at a 128-byte boundary needs receive beat 1, one
cycle behind.

.. list-table::
   :header-rows: 1

   * - edge
     - lookup
     - data
   * - 0
     - descriptor in the receive input register
     - beat 0 in the receive input register
   * - 1
     - pieces in the piece queue, region row read
     - beat 0 in the FIFO
   * - 2
     - lane register, macro address
     -
   * - 3
     - tag compare and way select registered, region verdict
     -
   * - 4
     - admission
     -
   * - 5
     -
     - beat 0 leaves the FIFO
   * - 6
     -
     - realigned beat
   * - 7, 8
     -
     - bus stages
   * - 9
     -
     - east end, result paired
   * - 10
     -
     - formatter entry, range compare
   * - 11, 12
     -
     - invalidation check from the registered compare (edge 11), packing with beat 1, gearbox
   * - 13 or 14
     -
     - host port register at the next clk_h edge

The first RTL aimed at 14 cycles at the worst clk_h phase. With the bus stages removed the
testbench measures 12, which leaves 4 of the 16 cycles that the requirements allow. The testbench measures the latency from edge 0 to the core edge that
shows the first host beat on the port, over both clk_h phases, VA mod 128 in {0, 32, 64, 96},
lengths of 64, 128 and 256 bytes and a page-crossing write.

Throughput
----------

- The receive port takes one beat per core cycle. A 4 KiB write at random alignment needs 65 or
  66 realigned beats and two pieces, and the host port carries one 128-byte beat per clk_h
  cycle, which is 64 bytes per core cycle. The host port is therefore the limit, at about 33 host
  beats (66 core cycles) for 65 receive beats, so about 980 beats per 1,000 cycles can be reached
  against the 800 required.
- The lookup stage handles two hit pieces per cycle when they are in different banks. The two
  pieces of a page-crossing write are always in different banks, and the lanes look both up in
  one cycle: the unit bench of ``rbt_xlate`` (``tests/unit/rbt_xlate_split.sh``) gives 2.000 a
  cycle over 1,000 cycles of page-crossing writes. Admission takes one write per cycle, so
  successive one-piece writes are looked up at one a cycle (1.001 in the same bench).
- A second admission per cycle would raise no rate at the ports. A write has at least one beat,
  so writes arrive at most one per core cycle, and a piece takes at least one host beat, so the
  host port carries at most one piece per clk_h cycle, 0.5 per core cycle
  (``sustained_hit_pieces_per_kcycle`` 500). One-piece writes are therefore limited by the host
  port and not by the lanes. ``+test=lanes`` shows this at the ports: under one-piece hit writes
  offered back to back with host credits returned at once, ``host_valid`` stays high at every
  clk_h edge for 1,000 clk_h cycles once the receive port refuses a beat
  (``lane_host_beats_per_kcycle`` 500, one host beat per clk_h cycle).
- ``hit_pieces_per_kcycle`` counts pieces translated per 1,000 cycles in which at least two hit
  pieces wait at the lanes in different banks and the result queue has room. The goal is 2,000.

Clocks
------

``clk_core`` enters at the south centre. A root mux selects ``scan_clk`` when ``scan_mode`` is
1. A 2-bit phase counter on the root clock enables two clock gates on the ``clk_core`` tree, so
``clk_h`` (÷2) and ``clk_q`` (÷4) are gated copies of ``clk_core`` that pass the same cells as
core sinks. Every clk_h and clk_q rising edge is a clk_core rising edge, and the high phase is
half a core period. Two more gates with the same enables drive ``clk_h_out`` and ``clk_q_out``.

- In shift mode the gates' test enable (``scan_mode``) opens them and every domain runs on
  ``scan_clk``.
- Crossings between clk_core, clk_h and clk_q are synchronous and get one core period. There is
  no multicycle path. ``h_tick`` and ``q_tick`` tell core logic that the next core edge is also
  a clk_h or clk_q edge.
- Insertion is at most 380 ps on clk_core and 450 ps on clk_h and clk_q, and launch and capture
  flops of every crossing line up within 60 ps, at every corner.

Clock gating and power
----------------------

Release 1.1 keeps the function, the ports and the outline of release 1.0.1 and lowers its
power. Sign-off's power report of 1.0.1 on the workload (4 KiB writes, all hits, at TT) gives
203.5 mW. Of it, 66 mW are the 3 mW per macro that the requirements fix and 91.6 mW the macros'
own Liberty power: each macro charges 2.69 pJ at its clock pin on every cycle, whatever its
chip enable, so the 22 macros cost about 4 mW each while they sit idle. Registers take
25.9 mW, because most registers with a load enable are clocked every cycle through a hold
mux, and the clock tree 9.8 mW.

Macro clocks
~~~~~~~~~~~~

Each SRAM wrapper holds a clock gate (``rbt_clock_gate``) in front of its macro. The gate's
enable is a superset of the macro's chip enable, and every enable is a function of flops through
a few gates, so that it is known early in the cycle.

.. list-table::
   :header-rows: 1

   * - macros
     - gate enable
     - opens for
   * - region table, macro m
     - ``clear_busy``, or the row command in its issue cycle with index bits 9:8 = m, or
       ``desc_valid`` with key bits 9:8 = m
     - exactly its accesses: the clear, control-port row reads and writes, lookups
   * - cache tag, bank b
     - a piece of bank b offered at either lane (``piece_valid`` and the VPN's bank bits), a
       fill read or write cycle, a walk read of the bank
     - lookups, taken or not, fills, walks
   * - cache data, bank b
     - the same without the walk
     - lookups, taken or not, fills
   * - staging data, group g
     - the registered chip enable ``data_ce[g]``
     - exactly its accesses: parks and replay reads
   * - piece list, group g
     - the registered chip enable ``list_ce[g]``
     - exactly its accesses: park links, replay reads and cancel reads

- The enable is latched while the clock is low, so it must settle before the rising edge at
  the gate, which the flow places ahead of the macro's arrival by the gate's own delay (see
  Floorplan). At SS the budget for the enable's logic and wire is the period, 666.7 ps, less
  the setup uncertainty (20 ps), the gate's enable setup (69 ps RVT, 52 ps LVT), the
  launching register's clock-to-output (75 ps RVT, 58 ps LVT), the gate's delay into the
  macro pin (about 80 ps) and the macro's 5 ps lead: 404 ps with RVT cells and 462 ps with
  LVT. Sign-off's 5% derate takes about 40 ps of that, and a launching register that arrives
  30 ps after the gate's neighbours another 30, which leaves 334 to 392 ps. The longest
  enable, the cache's, starts at the piece queue in the west strip: a compare of the queue's
  count, two VPN bits from its head entries, a bank decode and an OR of four terms, with the
  wire to the cache columns. Its slack is reported after the tree and after routing. If it
  were short, the enable would be registered a cycle ahead from the first three queue
  entries and the fill and walk flags.
- The take of a piece depends on the state of every bank, so the cache enable leaves it out
  and opens for a piece that waits. In the workload a piece is taken in the cycle it is
  offered, so the gate opens about as often as the macro is read.
- A wrapper check on the ungated clock fails any cycle in which the chip enable is 1 and the
  gate's enable is not, in reset cycles too. Every bench run on the RTL evaluates it.
- Shift mode: the gates' test enable is ``scan_en``, as for every other gate, so they are
  open while the chains shift and follow their enables in capture cycles.
- Core reset: the region clear flag is set in the first reset cycle, so the region gates are
  open during the reset and in the first cycle after it, when rows 0, 256, 512 and 768 are
  written. The piece queue, the fill and walk flags and the staging chip enables are
  cleared by the reset, so those gates close with their accesses. The h reset touches no
  macro. A q reset clears the cache's valid bits, which are flops, and the internal
  invalidation that follows walks the tag macros with their gates open.
- Fills, walks, replays, cancels and row access open the gates by the terms above. A fill
  write whose entry went stale is not written, but its gate still opens.

Register clocks
~~~~~~~~~~~~~~~

Register groups that share a load enable take a clock gate in the RTL, through
``rbt_clock_gate``, first in the units that the workload leaves idle: the staging and
piece-list side, region programming, control registers and counters, the ATS queues and the
invalidation control, and then the wide data registers that hold while not valid.

- A group is gated only where its enable is a flop or a shallow function of flops. A gate's
  enable must settle earlier than its registers' D pins would by the difference of the
  setups (23 to 34 ps at SS, SLVT to RVT) plus the gate's lead on its registers, which is at
  least its own delay (36 to 73 ps for 16 registers): 59 to 107 ps in all. The synchronous
  reset is a term of every gated enable and must meet the same margin.
- The tree builder treats each register gate as a node of the clock tree and balances the
  registers behind it with the ungated ones, as it did for the 139 gates of release 1.0.1
  (clk_core insertion 278 to 321 ps at SS, skew 43 ps). The clock report counts the gated
  registers and the macros with the rest.
- The miss-entry counters (``u_miss.count_q``) end sign-off's worst setup path of 1.0.1
  (+13.6 ps at SS). Their load decision is made at admission in the same cycle, so they stay
  ungated.
- The DC variants of the gate (ICGx2p67DC, ICGx4DC, ICGx5p33DC, ICGx6p67DC and ICGx8DC)
  stay barred in layout, because they ask 20 to 50 ps more enable setup, and the floorplan
  check fails on any of them in the placed or routed design.
- Shift mode, resets and the first cycle after each reset behave as before: a gated register
  loads exactly when its enable would have loaded it through the hold mux, every reset term
  is in its group's enable, and ``scan_en`` opens every gate while the chains shift.

The groups, their enables, the share of workload cycles in which each large group is enabled
and the groups left ungated are listed in runs/ with the release 1.1 measurements.

Hold buffers and recovery
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 holds 20,116 hold buffers and delay cells. The scan chains were stitched after the
first global placement without regard to clock arrival, so many links launch early and
capture late, and hold repair strung buffers on the scan inputs. In 1.1 the chains are ordered
again after the clock tree, by leaf buffer and arrival, and keep 16 chains of balanced length.
Hold repair then uses one delay cell of the needed delay. After the gates and the chain order,
scripted stages take back cells that repair over-sized on paths with slack to spare and swap
SLVT cells to LVT where the slack allows, with margins derived from the targets below.

Targets of release 1.1
~~~~~~~~~~~~~~~~~~~~~~

On the workload at TT, with every limit of the specification still met:

- ``power_mw`` at most 116 mW, of which the macros' own power (sign-off's ``macro_power_mw``
  less the fixed 66 mW) at most 10 mW and the standard cells' (``power_mw`` less
  ``macro_power_mw``) at most 40 mW;
- ``cell_area_um2`` at most 20,000 um², at most 10,000 hold buffers and delay cells, and no
  more SLVT cells than 1.0.1's count;
- setup slack at SS in func mode at least +8.6 ps and hold slack at least +4.2 ps at every
  corner and mode, and every bench figure of 1.0.1 or better.

Resets
------

Each reset pin goes through a two-flop synchronizer on the root clock, which synchronizes
assertion and release. No functional flop, port gating, phase counter or clock-gate enable ever
sees an asynchronous edge. Functional flops reset synchronously, because ASAP7 has no scan flop
with an asynchronous reset.

- ``rst_core`` resets every core flop and holds the phase counter. While it is asserted the
  internal clk_h and clk_q gates are held open, so the h and q domains run at the core rate and
  take their own synchronous reset. The forwarded clocks stop.
- ``rst_h`` is the core reset or the synchronized h reset, held until two clk_h edges have
  passed after both are released. ``rst_q`` is the same with two clk_q edges.
- The minimum pin lengths follow from two synchronizer cycles, the wait for the domain's next
  edge and two of its own cycles: 4 core cycles for ``rst_core_n`` (2 + 1 + margin), 8 for
  ``rst_h_n`` (2 + 2 + 2 × 2), and 16 for ``rst_q_n`` (2 + 4 + 2 × 4, rounded up).
- Every port's valid and ready are flops of its own domain with synchronous reset, and the
  domain's clock runs during every reset, so no port takes or offers a transfer while the logic
  behind it is in reset.
- After the core reset, ``rbt_region`` clears its 1,024 rows in 256 cycles, writing the four
  macros in parallel, and holds ``rx_ready`` low until it has finished. Row commands written
  meanwhile are ignored, because ``STATUS`` bit 0 is 1.

Floorplan
---------

The first synthesis and the trial placement set these figures, and runs/ records them.

- Macros at 4 banks: 12 × 1,404 um² (fakeram_256x128: 4 region, 8 staging), 8 × 1,556 um²
  (fakeram7_64x256: a tag and a data macro per bank) and 2 × 702 um² (fakeram_256x64, the piece
  lists), 30,707 um² in all (LEF sizes). With the standard cells of the frozen 1.0 netlist the
  core was sized at 62% utilization, 1.4:1 with the long edges west and east: 237.168 ×
  332.64 um, a die of 239.328 × 334.8 um. From release 1.1 on, that core is fixed in the
  settings, because the chip top keeps the footprint, pins and macro places. The 62% sizing
  belongs to the 1.0 netlist, and a smaller netlist fills the same core less.
- West strip: receive registers against the edge, region check and splitter. The region macros
  stand in the north-west corner in two facing columns of two.
- Centre north: the cache, two macro columns by 4 rows, one row a bank. Each bank's tag and
  data macros face each other across a channel that holds the valid bits, tag compare, way
  select and the macro hold buffers.
- Centre south: the eastward bus and its stages, the miss entries, the piece-list macros, replay
  control and the clock root.
- East: staging in two facing columns, with the formatter in the channel between them. Host
  pins cross the outer column on M6. A fakeram_256x128 is 84 um tall, so four in a column need 345 um with their gaps,
  and the core sized at 62% utilization and 1.4:1 is 330 um tall. A column holds three
  macros, not the four that the architecture's floorplan shows. The fourth macro of each group
  (``g_data[3]``) stands at the south edge next to the columns, the two facing each other,
  and the two piece-list macros stand west of that pair. The floorplan script counts how many
  macros the core height takes, so at a taller core the columns hold four again.
- Pins: ``rx_*`` west, ``host_*`` east, ``ats_*`` and ``axil_*`` north, clocks, resets and scan
  south with the clock pins at the centre. Signals use M1 to M7, and M8 and M9 carry power.
  Release 1.0 placed the pins in these regions from its netlist. From release 1.1 on, each pin
  keeps the layer and shape that it had in release 1.0.1, from a table written from that
  release's final DEF, since a placer run on another netlist moves them along the edges (2,182
  of the 2,256 signal pins moved in the first 1.1 layout); the floorplan check compares every pin
  with the table.
- Power: M1 followpins, M5 and M6 straps, M8 and M9 mesh, with the block supply pins on M9.
- Macro clocks: the tree builder would give each macro's clock gate a branch of its own, late
  against the registers around it. The gate's clock pin is therefore taken off the tree before
  it is built and hung afterwards on the branch nearby whose arrival, with the gate's delay,
  comes nearest the mean arrival of those registers less a 5 ps lead, with the delays taken
  at SS. The gate sits at the macro's clock pin. Its drive is x4 or x5, whose delay (68 to
  81 ps at SS) and slew (79 to 113 ps) into the 25 fF pin the enable budget allows for, and
  only the branch is chosen for the arrival. Release 1.0.1 hung a buffer there
  in the same way.

RTL freeze
----------

The RTL is frozen at commit ``1d5fb7b``, the last change that the routed runs called for. It
passes the bench, covers 99% of lines and 98% of branches, and meets setup and hold at every
corner in both modes on the routed database. A later RTL change needs a reason from a report, a
review or a failing test, given in its commit message and in a run record. One followed: the
splitter's unread byte-enable mask was removed (``c55334b``, a design-review finding, runs/15).

Verification
------------

- The self-checking testbench is written from the interface note and runs in Verilator and in
  the simulator. A reference model in SystemVerilog predicts every host write.
- ``make model`` runs two Murphi models at two banks, two entries and two slots, one of the ATS
  messages and one of the translation pipeline. What they found is listed below.
- The sign-off command runs the testbench on RTL and netlists, coverage and mutants.
