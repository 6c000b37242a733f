Protocol models
===============

Two Murphi models check the translation protocol of the cache, miss and ATS units.
``model/ats_messages.m`` follows the messages between the block and the PCIe
controller, and ``model/xlate_pipeline.m`` follows the translation pipeline cycle by cycle
with its tables. Both are built by rumur, compiled with ``-O2 -mcx16`` and run by
``make model`` (``make -C model``), which keeps everything it builds in ``build/model/``.
``make model`` is not part of CI.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - size
     - states
     - time
     - result
   * - ``ats_messages``
     - 2 pages in one bank, 2 entries, 2 invalidations, 2 q resets, 1 core reset
     - 7,083,507
     - 120 s on 3 threads
     - no error
   * - ``xlate_pipeline``
     - 2 banks, 1 entry per bank, 2 slots, result queue of 2, 2 writes, 1 invalidation,
       1 q reset
     - 1,460,784
     - 256 s on 2 threads, 313 s on 1 thread
     - no error
   * - ``xlate_pipeline_stubborn``
     - the same, with a controller that answers nothing while an invalidation is open
     - 1,158,077
     - 246 s on 1 thread
     - no error
   * - fault runs
     - 4 message faults and 19 pipeline faults
     - stop at the first error
     - 110 s in all on 3 threads
     - every fault caught

The two pipeline runs go side by side on ``PIPELINE_THREADS`` threads each (2 unless set on
the command line). ``make model THREADS=3 PIPELINE_THREADS=1`` took 11 min 54 s with
compilation, and the pipeline figures on 2 threads come from the verifier built with
``--threads 2`` and run alone. Most of the time goes to the liveness proof, which rumur runs
on one thread after the search.

The models explore only the design as corrected by the findings below. The pipeline model
follows the RTL in its stale mark compare and apply cycles, the registered walk clear, the
registered formatter compare, the three cycles of a fill, the q reset path and the demotion of
held hits, and with them it finds no further error. Each fault run sets ``FAULT`` to a value
that breaks one rule, and the run passes only if the verifier reports an error, so every
check has been seen to fail.

Message model
-------------

The block and the controller exchange translation requests, completions, invalidations and
acknowledges through bounded queues on both sides of the clk_q boundary. The inbound traffic
splits into a completion queue and an invalidation queue, and a completion can sit in the
core side of the crossing when a q reset hits. Requests carry the tag {generation, entry}.
``ats_up`` falls in every core and q reset, and the controller forgets its requests when it
sees it fall. A PPN is modelled as the mapping version of its page, and the host changes the
mapping before it sends the invalidation.

Checks:

- A completion of the current generation must find its entry waiting with a request out,
  and its page must be the entry's page. Anything else is an error, so every request gets at
  most one installed completion and none under a wrong tag.
- No completion is installed, and no cached or translated line is used, with a version that
  an acknowledged invalidation has revoked.
- The controller takes acknowledges only in the order of its invalidations, once each, and
  only for invalidations that it sent.
- From every state the model can reach a state with every queue empty, every entry free and
  every invalidation done (no deadlock).

The walk, the stale marking and the drain are one step here, because the pipeline model
splits them into cycles.

Pipeline model
--------------

One rule is one core cycle. Its parameters are the inputs of that cycle: the write that the
parser offers, whether the data of the oldest piece reaches the east end, whether a host
credit arrives, and what the controller does (answer a request, change a mapping and send
an invalidation, or assert a q reset). Inside the cycle the units are evaluated from the
host port back to the receive port, and every report between units that the plan calls
registered is seen in the next cycle.

The state holds the piece queue, the admission register, the cache valid bits with their
version, the fill of each bank, the miss entries (state, stale flag, count of joined pieces
not parked, pending commands, the registered ``park_done`` and ``entry_idle``), the slot
reservation counter, the result queue, the staging lists with their mode, the hit input, the
replay output, the formatter with its check flag, and the invalidation control with its
epoch, its stale mark compare, its widening and a pending walk clear. Pages 0 and 2 share
bank 0 and page 1 is in bank 1. A write is one piece on any page or two pieces on pages 0 and 1, and every
piece fills one slot.

An invalidation takes the cycles of the walk control in the RTL. In the cycle after the take
the entries are compared with the range as they stood at the start of that cycle, and the
marks are written in the next cycle. Completions and frees wait in both cycles, and no fill
read is started from the take until the walk reads are over. The walk reads one page per
cycle and its clear reaches the valid bit one cycle later. A lookup in that cycle takes the
pending clear out of its read, and a fill in that cycle lands after the clear.

A completion that fills waits while its bank is busy with a fill. The fill is loaded in the
cycle of the completion, and its read is started in a later cycle unless an invalidation is
taken, compared, marked or walked in that cycle. The read, merge and write cycles follow, the
bank takes no lookup in any of the three, and the valid bit is set at the end of the write.
A fill whose entry has gone stale is dropped instead of its read or at its write. A walk read
of a bank in the cycle of its fill write is lost, and the walk goes on to the next page. The
entry is not freed while the fill of its bank is busy.

The formatter compares its piece with the range from registers. A piece is therefore first
checked in the cycle after it enters, and no piece is checked in the first cycle of an
invalidation. A piece of the old epoch does not start on the host port until it has passed
its check. It then stays clear until the invalidation ends, when it takes the new epoch.

A lookup result takes the epoch of the cycle after its read. A hit that waits at admission
when a walk ends is demoted, which means that it is admitted as a miss and joins or allocates
an entry. The drain does not count the pieces that wait at admission.

A q reset is one cycle of the model. In that cycle the generation moves, the requests are
dropped, ``ats_up`` falls, every hit that waits at admission is demoted, and no entry is
freed. At its end every valid bit is cleared (after a fill write of the same cycle), a
waiting entry that is stale becomes draining, and a replaying entry becomes stale and
draining and gets a cancel in place of its replay. A walk in progress is abandoned. Its
epoch flips at once, its marks are written only if the reset falls in the apply cycle, and
its pieces drain without an acknowledge. The range of that invalidation is widened to every
page, and the formatter compares use the wider range from the second cycle after the reset.
The internal invalidation of every page is taken in the first cycle in which no invalidation
is in progress.

The model has only these stalls and bypasses: admission at write boundaries with entries and
slots reserved, the join-to-park delay, an allocation seen by the next cycle's match, the
waits around the stale marks, the masked walk clear, the fill hold and the lookup stall of a
fill, the formatter check and its hold, the epoch, the demotion of held hits, and the
generation tag.

Checks:

- Ownership: a piece parks only into a free slot, the reservation counter plus the slots in
  use plus the misses in flight always equal the slot count, and an entry is never freed with
  pieces in its list, a joined piece in flight or a replay read on its way to the formatter.
  A stale mark lands only on an entry that is still allocated and in the range.
- Data: no piece starts on the host port with a translation that an acknowledged
  invalidation has revoked, and no cached line holds one. No lookup after the walk read of
  its page, or after a q reset that abandoned the walk, finds a translation older than the
  page's mapping.
- Cancellation: no piece is cancelled whose translation came from a completion taken after
  the active invalidation's walk, and no piece that the active invalidation matches (old
  epoch, page in the range) starts on the host port.
- Order: pieces of one page start on the host port in receive order.
- Deadlock: from every state the model can reach a state with every piece sent or cancelled,
  every entry free and every invalidation acknowledged. The stubborn run repeats this with a
  controller that holds its completions while an invalidation is open, which checks that the
  acknowledge waits for nothing outside the block.

Findings
--------

The plan as written fails in four places. The model contains the fix for each, and the
fault runs 6 to 9 put the plan's version back and show the failing trace.

**F1: ats_up rises before the internal invalidation after a q reset.** The plan raises
``ats_up`` when the q reset ends and runs the internal invalidation after that. The interface
does not say what the controller does with an invalidation that it sent and that was never
acknowledged. A controller that takes it as done when ``ats_up`` rises sees the block still
holding the old translation. In the trace a page is cached, its invalidation is taken, and
the q reset comes in the next cycle, before the walk. When ``ats_up`` rises the cached line
still holds the revoked version. The fix keeps ``ats_up`` low until the internal
invalidation has drained, and the interface should state that the controller may treat an
unacknowledged invalidation as complete only once ``ats_up`` is 1 again. The message model
already raises ``ats_up`` only after its sweep.

**F2: a piece past the formatter check can start after the acknowledge.** The formatter
checks pieces only as they enter, and the drain counts only pieces that have not entered.
A piece that has entered but waits for a host credit is neither cancelled nor waited for.
In the trace a replay enters the formatter in the cycle in which the invalidation of its page
is taken, no credit is held, the walk and drain finish, the acknowledge is sent, and the
piece then starts with the revoked PPN. The acknowledge can't wait for credits, because it
must wait for nothing outside the block. The fix applies the check to every piece in the
formatter until its first host beat leaves, and ``rbt_fmt`` reports those pieces in
``holds_epoch``.

**F3: one epoch bit is not enough across a q reset.** The plan drops the invalidation in
progress at a q reset and starts the internal one. If the dropped invalidation had already
flipped the epoch, the pieces of the epoch before it are still in flight, and the internal
invalidation cancels only pieces of the current epoch. In the trace a write to page 1 hits
in the cycle in which an invalidation of every page marks its entries, the walk ends and the
epoch flips while that hit waits at the east end, the q reset comes, the internal
invalidation ends without touching it, and the hit starts with the revoked PPN after
``ats_up`` rises. The fix drains the epoch of the invalidation in progress without an
acknowledge and starts the internal one after it. The RTL abandons the walk at the reset and
flips the epoch at once. It also marks the replaying entries stale at the reset and clears
every valid bit in the same cycle, and fault 15 shows that the clear is needed.

**F4: the drain can wait for a completion.** A write held at admission keeps the hit result
of its tag read. When one of its pieces hits and the other waits for a miss entry of a full
bank, the hit holds the old epoch until the entry is freed, which needs a completion. A
controller that answers nothing while an invalidation is open then deadlocks with the block.
In the trace a q reset makes it worse, because the waiting entries send their requests again
only when ``ats_up`` rises. The fix leaves the pieces that wait at admission out of the
drain and demotes a hit among them when a walk ends or in a q reset, so it is admitted as a
miss and the invalidated piece never starts with the old translation.

Decisions
---------

The plan leaves these points open. The model takes the choice given here, and the RTL must
follow it or be checked again.

- Admission takes one write per cycle. Its match uses the entries as they stood at the
  start of the cycle, so an allocation is seen by the next cycle's match.
- The free decision counts the joins of the same cycle. Fault 4 frees an entry on the
  previous cycle's count and loses a piece that joins in the cycle of the free.
- A lookup that hits but matches a live entry joins it, whatever the entry's state, and needs
  a slot like a miss.
- ``CMD_FREE`` goes after the entry's replay or cancel command, and the entry is free from the
  cycle in which it is sent. One command is sent per cycle.
- ``entry_idle`` counts a piece read from the list and not yet in the formatter as in flight,
  so a hit admitted after the free cannot overtake the last replay.
- ``CMD_CANCEL`` puts the list into a cancel mode that lasts until ``CMD_FREE``. A piece that
  parks into it later is dropped and counted, so a joined piece of a stale entry is never
  replayed.
- ``holds_epoch`` counts hit pieces from the tag read and replayed pieces from the replay
  read. Parked misses do not count, because their epoch is taken again at the replay read and
  counting them would make the acknowledge wait for a completion.
- A fill reads, merges and writes in three cycles after its load. Its read is not started
  from the take of an invalidation to the end of its walk reads, and it is dropped when the
  entry has gone stale, before its read or at its write.
- A walk of every page clears one set per cycle, and lookups wait in every walking bank.
- The internal invalidation of a q reset does not mark waiting entries stale, since they send
  their requests again under the new generation.
- The controller may answer a request at any time after it was sent. After ``ats_up`` falls
  it either sends an unacknowledged invalidation again or takes it as done when ``ats_up``
  rises, and the models explore both.

What the models leave out
-------------------------

- Sizes: one miss entry per bank, one-beat pieces, one PASID, one cache line per page (no
  ways, sets or eviction). Writes on pages 1 and 2 and a third write were cut, because they
  took the pipeline run past five minutes.
- The RTL loads no new head write in the compare cycle. The model admits writes in every
  cycle, which covers that stall.
- A q reset lasts one cycle, and the internal invalidation can be taken in the next. In the
  RTL ``rst_q`` lasts two core cycles or more and the internal invalidation waits for its
  load and offer cycles, so the states in which it starts later are not explored. A reset of
  any length took the pipeline run past five minutes.
- A lookup reaches admission one cycle sooner than in the RTL. The reset cycle therefore
  also demotes a hit read in that cycle, which the RTL does in the second cycle of the reset.
- A completion does not wait for the shared read port of the entry records.
- Fault completions, region faults, h and core resets are in the message model only or in
  neither. The pipeline model has no core or h reset.
- In the pipeline model a completion crosses to the core in one cycle, so the race of a late
  completion with a reissued request is checked only in the message model.
- The request and command ports are always ready, and the acknowledge reaches the controller
  in the cycle in which it is queued, which is the strictest case for the data check.
- Timing of the eastward bus is not modelled. The data of the oldest piece reaches the east
  end in any cycle after admission, which covers every delay.

Fault runs
----------

.. list-table::
   :header-rows: 1

   * - run
     - rule broken
     - caught by
   * - messages 1
     - a core reset leaves ``ats_up`` high
     - request tag reused while outstanding
   * - messages 2
     - a q reset keeps the generation
     - completion of the current generation for no waiting request
   * - messages 3
     - acknowledge before the walk
     - hit on a revoked translation
   * - messages 4
     - a q reset runs no invalidation of every page
     - hit on a revoked translation
   * - pipeline 1
     - free ignores the count of joined pieces
     - entry freed with a joined piece in flight
   * - pipeline 2
     - no invalidation check in the formatter
     - piece sent that the active invalidation matches
   * - pipeline 3
     - admission reserves no slots
     - park without a free slot
   * - pipeline 4
     - free decided on the previous cycle's count
     - entry freed with a joined piece in flight
   * - pipeline 5
     - acknowledge without the drain
     - piece sent with a revoked translation
   * - pipeline 6
     - F1 as planned, ``ats_up`` rises at the end of the q reset
     - piece sent with a revoked translation
   * - pipeline 7
     - F2 as planned, check only at formatter entry
     - piece sent that the active invalidation matches
   * - pipeline 8
     - F3 as planned, a q reset drops the invalidation in progress
     - piece sent with a revoked translation
   * - pipeline 9
     - F4 as planned, a held write keeps its tag read and is not demoted
     - piece sent with a revoked translation
   * - pipeline 10
     - frees go ahead while the entries are compared and marked
     - stale mark on an entry that was not compared
   * - pipeline 11
     - a lookup ignores a walk clear that has not reached the valid bit
     - lookup after the walk of its page hits a revoked translation
   * - pipeline 12
     - a piece of the old epoch may start before its check
     - piece sent that the active invalidation matches
   * - pipeline 13
     - the check runs in the first cycle of an invalidation, on a compare made before it
     - piece sent that the active invalidation matches
   * - pipeline 14
     - the check runs in the cycle in which a piece enters, on the compare of the piece before
     - piece sent that the active invalidation matches
   * - pipeline 15
     - a q reset leaves the valid bits set
     - lookup after the walk of its page hits a revoked translation
   * - pipeline 16
     - a q reset leaves the replaying entries as they are
     - lookup after the walk of its page hits a revoked translation
   * - pipeline 17
     - a fill write goes ahead when its entry has gone stale after the read
     - lookup after the walk of its page hits a revoked translation
   * - pipeline 18
     - a fill read may start while the entries are compared and marked
     - cached translation revoked
   * - pipeline 19
     - a q reset demotes no held hit
     - piece sent with a revoked translation

Completions taken in the compare and apply cycles were also tried, and that run ends with no
error (1,163,370 states), so it is not among the fault runs. Such a completion moves its entry
to replaying, the mark written in the apply cycle turns the replay into a cancel, and the fill
waits for the walk and is then dropped. No property of the pipeline model depends on this
wait, and the RTL and the model keep it.

Two rules of the RTL were taken out in the same way, and neither run finds an error:

- A q reset that does not widen the range of the invalidation in progress (1,448,908 states,
  313 s on 1 thread). A piece of the old epoch outside the range passes its check, takes the
  new epoch when the drain ends and is cancelled by the internal invalidation, unless it
  starts before ``ats_up`` rises, which the controller allows.
- A free that does not wait for the fill of its bank (453 s on 1 thread, run on the model
  with a q reset of any length). The fill writes within three cycles of its read, and a walk
  taken meanwhile starts after that write.

The RTL keeps both rules.

Directed testbench cases
------------------------

Each counterexample is a directed case of the testbench, run under the plusarg given. All
cases use region row 1 (key tag 0x0001, index 1, base VA 0x1000_0000, length 16 MiB, PASID
0x11, write right), so ``rx_key`` is 0x0000_0401. VPN 0x10000 and 0x10008 are in bank 0 and
VPN 0x10001 in bank 1, and the first miss of a bank takes entry 0, which gives the request
tag 0x008 for bank 1 in generation 0. The controller model maps VPN v to PPN 0x0A0000 + (v - 0x10000) and,
after a change, to 0x0B0000 + (v - 0x10000). Unless a case says otherwise, the fabric returns
credits freely, the controller answers each request 20 core cycles after taking it, and every
case ends with an idle check that the counters match and that staging and the entries are
empty. Cycle offsets are core cycles.

.. list-table::
   :header-rows: 1
   :widths: 8 12 50 30

   * - case
     - run
     - stimulus
     - expected
   * - MC-1
     - ``+test=reset_core``
     - Write A of 64 B at VA 0x1000_1000 misses and its request (tag 0x008) is taken and
       held. ``rst_core_n`` is low for 4 cycles, row 1 is written again once ``STATUS`` bit 0
       is 0, and write B of 64 B at VA 0x1000_9000 sends a request with the same tag. If
       ``ats_up`` was never 0 at a clk_q edge during the reset, the controller first answers
       A's old request with PPN 0x0A0001.
     - ``ats_up`` is 0 at one clk_q edge or more during the reset. B is sent once with PPN
       0x0B0009 and nothing is sent with 0x0A0001.
   * - MC-2
     - ``+test=reset_q``
     - Write A of 64 B at VA 0x1000_1000 misses. The controller answers tag 0x008 with PPN
       0x0A0001, once with fault 0 and once with fault 1, and ``rst_q_n`` falls k cycles after
       the ``ats_rsp`` handshake for k = 0 to 7, held 16 cycles. After ``ats_up`` rises the
       controller answers the new request (tag 0x048) with fault 0.
     - A is sent at most once, and exactly once unless the fault completion was taken before
       the reset (then ``ATS_FAULTS`` is 1). A discarded old completion adds 1 to
       ``STALE_COMPLETIONS``. No request goes out twice under one tag.
   * - MC-3
     - ``+test=invalidate``
     - Write A of 64 B at VA 0x1000_1000 is translated with 0x0A0001 and sent. The controller
       changes the mapping and sends an invalidation of VPN 0x10001, size 0, PASID 0x11. In
       the cycle after the acknowledge leaves, write B of 64 B at the same VA arrives.
     - B misses, ``ATS_REQUESTS`` goes up by 1, and B is sent with 0x0B0001. No host write
       that starts after the acknowledge carries 0x0A0001.
   * - MC-4
     - ``+test=reset_q``
     - As MC-3 up to the invalidation. ``rst_q_n`` falls one clk_q cycle after its handshake,
       before any acknowledge, for 16 cycles. The controller does not send it again and takes
       it as done when ``ats_up`` rises. A 64 B write at VA 0x1000_1000 arrives in the first
       cycle after ``ats_up`` rises and then every 8 cycles for 100 cycles.
     - No acknowledge is sent. No host write after ``ats_up`` rises carries 0x0A0001, and the
       first of these writes misses and is sent with 0x0B0001.
   * - MC-5
     - ``+test=miss``
     - Write A of 4,096 B at VA 0x1000_1000 (one piece) with ``rx_valid`` 1 in one cycle of
       eight, so its last beat is taken about 512 cycles after its first. The controller
       answers 10 cycles after the request. Write B of 64 B at VA 0x1000_1040 follows A.
     - A is sent once and whole with PPN 0x0A0001 after its last beat, B after A, and the free
       slots return to 512.
   * - MC-6
     - ``+test=miss``
     - Write A of 128 B at VA 0x1000_0FC0 (pieces on VPN 0x10000 and 0x10001) misses on both.
       Write B of 64 B at VA 0x1000_0040 has its first beat d cycles after the cycle in which
       A's first piece starts on the host port, for d = -4 to 16.
     - B leaves after A's first piece, with 0x0A0000, and ``ATS_REQUESTS`` is 2 for every d.
   * - MC-7
     - ``+test=miss``
     - The controller holds every completion. Eight writes of 4,096 B at page offset 0 on VPN
       0x10000 to 0x10007 fill the 512 slots. Write C of 128 B at VA 0x1000_8FC0 (VPN
       0x10008 and 0x10009) follows, and after 2,000 cycles the controller answers all.
     - C is not admitted while the slots are full. Afterwards every write is sent once with
       the right data, and no parked data is overwritten.
   * - MC-8
     - ``+test=invalidate``
     - Write A of 64 B at VA 0x1000_8000 misses and is answered with 0x0A0008 at cycle t. The
       invalidation of VPN 0x10008 has its handshake at t + d for d = 0 to 20.
     - For each d, A is either sent before the acknowledge leaves or cancelled
       (``CANCELLED`` 1). No host write of A starts after the acknowledge.
   * - MC-9
     - ``+test=reset_q``
     - Write A of 64 B at VA 0x1000_0000 is translated with 0x0A0000 and sent. The controller
       changes the mapping and sends an invalidation of VPN 0x10000. ``rst_q_n`` falls in the
       core cycle after its handshake for 16 cycles, and the controller takes the
       invalidation as done when ``ats_up`` rises. Write B of 64 B at the same VA arrives in
       the first cycle after ``ats_up`` rises.
     - ``ats_up`` stays 0 until the internal invalidation has ended. B is sent with 0x0B0000.
   * - MC-10
     - ``+test=invalidate``
     - The fabric holds the block at 0 credits. Write A of 64 B at VA 0x1000_1000 misses and
       is answered with 0x0A0001. 30 cycles later, with A waiting in the formatter, the
       controller changes the mapping and sends an invalidation of VPN 0x10001. The fabric
       returns 8 credits 200 cycles after the acknowledge, or at cycle 2,000 if none comes.
     - The acknowledge leaves without credits, A is cancelled (``CANCELLED`` 1), and no host
       write carries 0x0A0001.
   * - MC-11
     - ``+test=reset_q``
     - Write A of 128 B at VA 0x1000_0FC0 misses on both pages. The controller answers VPN
       0x10001 with 0x0A0001 and holds VPN 0x10000. Write B of 4,096 B at VA 0x1000_1000
       hits. The parser gives B's first beat and then holds ``rx_valid`` low for 300 cycles.
       In the cycle after B's first beat the controller changes every mapping and sends an
       invalidation of every page (size 45, any PASID 1). 100 cycles after its handshake
       ``rst_q_n`` is low for 16 cycles, and the controller takes the invalidation as done
       when ``ats_up`` rises. Then B's remaining beats arrive.
     - B is cancelled. No host write that starts after ``ats_up`` rises carries an old PPN
       (0x0A0000 to 0x0A0001).
   * - MC-12
     - ``+test=invalidate``
     - Write A of 64 B at VA 0x1004_9000 is translated with 0x0A0049, so VPN 0x10049 (bank
       1) is cached. Eight 64 B writes on VPN 0x10008, 0x10010, ..., 0x10040 take every entry
       of bank 0, and their requests are held. Write C of 128 B at VA 0x1004_8FC0 (VPN
       0x10048 in bank 0 and 0x10049) is then held at admission. The controller sends an
       invalidation of VPN 0x10049 and answers nothing until its acknowledge arrives.
     - The acknowledge leaves within 200 cycles. Then every write is sent once, C's second
       piece with the new PPN.
   * - MC-13
     - ``+test=reset_q``
     - Write A of 128 B at VA 0x1000_0FC0 misses on both pages, with ``rx_valid`` held low for
       40 cycles before its second beat. The controller answers both. Write B of 64 B at VA
       0x1000_1000 arrives d cycles after the completion of VPN 0x10001 and ``rst_q_n`` falls
       e cycles after it, for d and e from 0 to 12.
     - The pieces of VPN 0x10001 that are sent leave in receive order (A before B), and every
       piece that is not sent is counted in ``CANCELLED``.

Running
-------

``make model`` prints one line per run. A model run passes only when the verifier ends with
``No error found``, and a fault run passes only when it reports an error, so a missing tool,
a compile failure or a crash fails the target. The verifier logs are in ``build/model/``.
