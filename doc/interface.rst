Kilwinning-RBT interface
========================

The block receives RDMA write payload from the transport parser, checks each write against the
region table, cuts it at 4 KiB page boundaries, translates each piece through the ATS-backed
translation cache and sends the pieces to the host fabric as 1024-bit posted writes. This note
gives what is seen at the ports and registers. Every rule that the testbench checks is stated
here once. Sizes are given for ``BANKS`` = 8; ``BANKS`` may be 4 to 8.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk_core``
     - in
     - 1
     -
     - 1.5 GHz core clock from the chip PLL
   * - ``scan_clk``
     - in
     - 1
     -
     - 100 MHz test clock, used only when ``scan_mode`` is 1
   * - ``rst_core_n``, ``rst_h_n``, ``rst_q_n``
     - in
     - 1
     - async
     - resets, active low
   * - ``scan_mode``, ``scan_en``
     - in
     - 1
     -
     - test mode and scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - scan_clk
     - scan chains
   * - ``clk_h_out``, ``clk_q_out``
     - out
     - 1
     -
     - forwarded 750 MHz and 375 MHz clocks
   * - ``rx_valid``, ``rx_ready``
     - in, out
     - 1
     - clk_core
     - receive handshake
   * - ``rx_sop``, ``rx_eop``
     - in
     - 1
     - clk_core
     - first and last beat of a write
   * - ``rx_data``
     - in
     - 512
     - clk_core
     - payload, byte ``i`` on bits ``8i+7:8i``
   * - ``rx_key``, ``rx_va``, ``rx_len``, ``rx_pasid``
     - in
     - 32, 64, 13, 20
     - clk_core
     - descriptor, sampled with the first beat
   * - ``host_valid``, ``host_sop``, ``host_eop``
     - out
     - 1
     - clk_h
     - host beat and its position in a posted write
   * - ``host_addr``
     - out
     - 45
     - clk_h
     - bits 51:7 of the beat's host address
   * - ``host_be``, ``host_data``
     - out
     - 128, 1024
     - clk_h
     - byte enables and data, byte ``j`` on bits ``8j+7:8j``
   * - ``host_credit``
     - in
     - 1
     - clk_h
     - one credit returned in each clk_h cycle in which it is 1
   * - ``host_up``
     - out
     - 1
     - clk_h
     - the host side is out of reset
   * - ``ats_req_valid``, ``ats_req_ready``, ``ats_req_data``
     - out, in, out
     - 1, 1, 128
     - clk_q
     - translation requests and invalidation acknowledges
   * - ``ats_rsp_valid``, ``ats_rsp_ready``, ``ats_rsp_data``
     - in, out, in
     - 1, 1, 128
     - clk_q
     - translation completions and invalidation requests
   * - ``ats_up``
     - out
     - 1
     - clk_q
     - the ATS side is out of reset
   * - ``axil_*``
     - both
     -
     - clk_h
     - AXI4-Lite slave, 12-bit byte address, 32-bit data
   * - ``axil_irq``
     - out
     - 1
     - clk_h
     - interrupt, level, active high

The host and control ports belong to clk_h and the ATS port to clk_q, which leave the block as
``clk_h_out`` and ``clk_q_out``. Every rising edge of these clocks is also a rising edge of
``clk_core``, and every ``clk_q`` edge is also a ``clk_h`` edge. In functional mode
``scan_mode``, ``scan_en`` and ``scan_in`` must be 0.

Receive port
------------

A beat is taken at a rising edge of ``clk_core`` at which ``rx_valid`` and ``rx_ready`` are
both 1. ``rx_valid`` must stay asserted, with the beat unchanged, until the beat is taken.

- A write is 1 to 4096 bytes (``rx_len``) and takes ``ceil(rx_len / 64)`` beats. The first beat
  has ``rx_sop`` and the last has ``rx_eop``. A one-beat write has both.
- The descriptor is read only on the first beat. The payload is packed from byte 0 of the first
  beat: byte ``i`` of the write is byte ``i mod 64`` of beat ``i / 64``. Bytes past the end of
  the write in the last beat are ignored.
- ``rx_key`` is ``{reserved[5:0], tag[15:0], index[9:0]}``. ``rx_va`` is a 57-bit canonical
  virtual address (bits 63:57 equal bit 56).
- ``rx_ready`` is 0 while the core reset is asserted and during the region clear that follows
  its release (at most 300 core cycles). It can also be 0 at any other time when the block is
  full. The block never takes a beat while its core logic is in reset.

A write whose beat count does not match ``rx_len`` breaks the protocol. The block then still
takes beats up to ``rx_eop`` and stays consistent, but the data that it sends is undefined.

Region check
------------

The region table holds 1,024 rows of 128 bits, indexed by ``rx_key[9:0]``.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 56:0
     - base, the first virtual address of the region
   * - 88:57
     - length in bytes
   * - 108:89
     - PASID
   * - 124:109
     - key tag
   * - 125
     - write right
   * - 126
     - read right (stored, not used by receive writes)
   * - 127
     - valid

A write passes when all of these hold: ``rx_len`` is 1 to 4096, ``rx_va`` is canonical, the
reserved key bits are 0, the row is valid, its key tag equals ``rx_key[25:10]``, its PASID equals
``rx_pasid``, its write right is 1, ``va >= base`` and ``va + len <= base + length`` on bits
56:0 of ``rx_va``, where the sums are computed without overflow. A row's base + length must not
exceed 2^57, because a write that crosses the top of the 57-bit space would otherwise pass and
its second piece would go to page 0 of the lower half. A write that fails is dropped whole.
None of its pieces is looked up or sent, it issues no ATS request, and ``REGION_FAULTS`` counts
it once.

The table is cleared to all zeros after every core reset, so every row is invalid until it is
written. Rows are written and read through the registers below.

Pieces and translation
----------------------

A write is cut at 4 KiB page boundaries into one or two pieces. The VPN of a piece is bits
56:12 of its first byte's address. The host address of each byte is ``{PPN, offset}``, where
``offset`` is bits 11:0 of its virtual address and ``PPN`` is the 40-bit translation of the
piece's (VPN, PASID).

- A piece whose translation is in the cache is sent at once (a hit). The lookup results of a
  write wait for its admission until every piece of it that missed holds a miss entry and its
  staging slots. A piece whose lookup result waits for admission while its page is filled, or
  while an invalidation walk ends or a q reset is asserted, is treated as a miss: it joins the
  page's live entry, or requests the page again.
- A piece that misses waits in the staging buffer. If no miss entry is live for its (VPN,
  PASID), an ATS request is issued for it. When the completion arrives, the waiting pieces of
  that page are sent with the new PPN, and the translation is stored in the cache.
- A fault completion drops every piece that waits for it, including pieces of its page
  admitted until the completion is processed. That is 10 core cycles after the ATS port takes
  it when no other completion is ahead of it, and up to 6 core cycles more for each completion
  ahead of it, depending on the clk_q phase, on fills in the same cache bank and on staging's
  reads of the miss entries. It is later while invalidations that reached the port before it
  wait, or while an invalidation walk marks the miss entries or holds the fill of a completion
  ahead of it. ``ATS_FAULTS`` counts the completion.
- Pieces of one page (same VPN and PASID) leave the host port in the order in which their
  writes were received. Pieces of different pages may leave in any order. The two pieces of
  one write are always on different pages.
- The block looks up both pieces of a page-crossing write in one core cycle and takes one write
  a cycle. With every piece a hit, one-piece writes arrive faster than the host port sends them,
  one piece per clk_h cycle at most, so the host port sets their rate and ``host_valid`` stays
  high at every clk_h edge while such writes are waiting and credits are returned.
- Every piece that passed the region check is sent exactly once, whole, with the right data
  and bytes, unless it is cancelled by an invalidation, dropped by a fault completion, or
  dropped by a reset as stated below. Each cancelled or dropped piece is counted.

ATS port
--------

Both directions use valid and ready on ``clk_q``. A message moves at a rising edge of
``clk_q`` at which valid and ready are 1. ``ats_req_valid`` and ``ats_req_data`` hold until the
message is taken, except in a reset. Bits 3:0 of a message give its type. Fields not listed
are 0 when the block sends and are ignored when it receives.

Requests, ``ats_req_data`` (block to controller):

.. list-table::
   :header-rows: 1

   * - type
     - name
     - fields
   * - 1
     - translation request
     - tag 13:4, PASID 33:14, VPN 78:34
   * - 2
     - invalidation acknowledge
     - invalidation tag 11:4

Responses, ``ats_rsp_data`` (controller to block):

.. list-table::
   :header-rows: 1

   * - type
     - name
     - fields
   * - 1
     - translation completion
     - tag 13:4, fault 14, PPN 55:16
   * - 2
     - invalidation request
     - invalidation tag 11:4, PASID 31:12, any PASID 32, VPN 77:33, size 83:78

Any other type is an unexpected message. It is taken and dropped, and ``BAD_MESSAGES`` counts
it.

- The request tag is ``{generation[3:0], bank[2:0], entry[2:0]}``. The controller must return
  it unchanged in the completion. The entry field is the block's own choice.
  The requirements and the plan fix no rule for which free entry of its bank a new miss takes,
  so a controller must not rely on one. The RTL takes the lowest free entry of the bank, picked a
  cycle ahead. The generation is 0 after a core reset, also when a q reset overlaps it. A q
  reset whose pin falls before the q logic has left the previous one may leave it unchanged.
  A completion whose tag names no waiting request of the current generation is discarded. A
  discarded completion is counted in ``STALE_COMPLETIONS`` only, whatever its fault bit, and
  sets no ``IRQ_STATUS`` bit.
- The controller answers every request that it has taken once, unless ``ats_up`` falls first.
  When ``ats_up`` falls, the controller must forget every request taken before, send no
  completion for them, and send nothing until ``ats_up`` rises again. After a q or core reset
  ``ats_up`` rises only once the block has invalidated every page, so an invalidation that was
  not acknowledged before ``ats_up`` fell may be taken as done when it rises again.
- An invalidation covers the pages ``vpn`` to ``vpn + 2^size - 1`` with ``vpn`` aligned down to
  ``2^size`` pages, for ``size`` 0 to 45, in one PASID or in every PASID when ``any PASID`` is
  1. Each invalidation gets one acknowledge with its tag, in arrival order.
- The acknowledge is sent only when no piece of a covered page whose translation was obtained
  before the invalidation can still start on the host port. Pieces already started are sent
  whole, and the acknowledge then comes after the ``clk_h`` edge that takes the last beat of
  each of them, unless the piece had already passed the check of this invalidation. A piece
  whose translation came from a completion taken after the invalidation's cache walk is never
  cancelled by it.
- An invalidation acts when it is processed, one at a time in arrival order: it cancels the
  pieces that wait in staging then, and a completion still to come for a request made before it
  marks the miss entries is discarded, also when the request was made after the invalidation
  reached the port. A completion is processed only after every invalidation that reached the
  port before it, so it is discarded, and counted in ``STALE_COMPLETIONS``, when one of them
  covers its page and was processed after its request was made. An invalidation never waits for
  a completion. The matching pieces in staging are cancelled whether or not their completion
  has arrived, and so are the matching pieces that have been translated and not yet started.
  ``CANCELLED`` counts each piece.
- Outside the block, the acknowledge waits only for the request port and for the host credits
  that the pieces already started need to finish.

Host port
---------

A beat is sent at a rising edge of ``clk_h`` at which ``host_valid`` is 1. There is no ready.
A posted write is the beats from ``host_sop`` to ``host_eop`` and carries exactly one piece.

- ``host_addr`` is bits 51:7 of the 128-byte block that the beat writes. Byte ``j`` of
  ``host_data`` goes to address ``{host_addr, 7'b0} + j`` when ``host_be[j]`` is 1.
- Within a write, beats have consecutive addresses and the enabled bytes are contiguous.
- The beats of one write are sent without another write's beats between them. ``host_valid``
  can be 0 between two beats of one write.

Credits:

- The block sends a beat only when it holds a credit, and each beat uses one.
- The block gains one credit in each ``clk_h`` cycle in which ``host_credit`` is 1. It holds at
  most 64. A credit sampled at a ``clk_h`` edge is added at the next edge, less the beat that
  starts there (``host_valid`` after that edge), and the count is then limited to 64. A credit
  returned while the block holds 64 and starts no beat is therefore lost.
- The fabric must not return more credits than its buffer has room for. If it does, the
  credits beyond 64 are lost as above and the block keeps counting from 64. It still sends a
  beat only against a credit that it holds, so it sends at most 64 beats until the fabric
  returns another credit, and its count stays at or below the fabric's free room.
- ``host_up`` is 0 while the core reset or the h reset is asserted. When it falls, every credit
  is lost. The fabric must return credits only while ``host_up`` is 1, and after it rises it
  returns the credits for its whole buffer.

Control registers
-----------------

AXI4-Lite, one outstanding read and one outstanding write, responses always OKAY. Addresses are
byte addresses of 32-bit registers. Unmapped addresses read 0 and ignore writes. Bits outside a
register's fields read 0 and ignore writes. Byte strobes are honoured on every writable
register: a write to ``IRQ_STATUS`` clears only bits in enabled bytes, and ``REGION_CMD`` takes
a command only with byte 0 enabled.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - meaning
   * - 0x000
     - ``ID``
     - RO
     - 0x52425401
   * - 0x004
     - ``CONFIG``
     - RO
     - 7:0 ``BANKS``, 15:8 miss entries per bank (8), 31:16 staging slots (512)
   * - 0x008
     - ``STATUS``
     - RO
     - 0 region clear or row access busy, 1 ``host_up``, 2 ``ats_up``
   * - 0x00C
     - ``IRQ_STATUS``
     - W1C
     - 0 region fault, 1 ATS fault completion, 2 unexpected ATS message, 3 piece cancelled
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - same bits; ``axil_irq`` is 1 while any enabled status bit is 1
   * - 0x020
     - ``REGION_INDEX``
     - RW
     - 9:0 row
   * - 0x024 to 0x030
     - ``REGION_DATA0`` to ``REGION_DATA3``
     - RW
     - row bits 31:0 to 127:96
   * - 0x034
     - ``REGION_CMD``
     - W, RO
     - 7:0 command, 1 writes the row from the data registers and 2 reads it into them, other
       values are ignored. Reads bit 0 as ``STATUS`` bit 0.
   * - 0x040
     - ``WRITES``
     - RO
     - writes received
   * - 0x044
     - ``REGION_FAULTS``
     - RO
     - writes dropped by the region check
   * - 0x048
     - ``HIT_PIECES``
     - RO
     - pieces admitted as hits, which do not enter staging
   * - 0x04C
     - ``MISS_PIECES``
     - RO
     - pieces that waited in staging. A piece that joins a page's entry after its completion,
       while the parked pieces are still replayed, waits in staging and counts here.
   * - 0x050
     - ``ATS_REQUESTS``
     - RO
     - translation requests sent
   * - 0x054
     - ``ATS_FAULTS``
     - RO
     - fault completions
   * - 0x058
     - ``STALE_COMPLETIONS``
     - RO
     - completions discarded
   * - 0x05C
     - ``INVALIDATIONS``
     - RO
     - acknowledges sent
   * - 0x060
     - ``BAD_MESSAGES``
     - RO
     - unexpected ATS messages
   * - 0x064
     - ``CANCELLED``
     - RO
     - pieces cancelled by invalidations, fault completions or a q reset
   * - 0x068
     - ``HOST_DROPS``
     - RO
     - pieces dropped by an h reset
   * - 0x06C
     - ``HOST_WRITES``
     - RO
     - posted writes whose last beat was sent. A write that an h reset cuts off is not counted.

- Counters are 32 bits, wrap, and are cleared by the core reset only.
- ``IRQ_STATUS`` bits are set by their events and cleared by writing 1. They, the data and index
  registers and ``IRQ_ENABLE`` are cleared by the core and h resets.
- A row command is accepted only while ``STATUS`` bit 0 is 0. A row write is seen by every write
  whose first beat is received after the command has finished (bit 0 back to 0). For writes
  already inside the block the order is free.
- A parked piece that a q reset, an invalidation or a fault completion cancels is marked at
  once, before ``ats_up`` rises or the acknowledge is sent. It is counted in ``CANCELLED``, and
  sets ``IRQ_STATUS`` bit 3, only when staging frees its slots, one piece at a time at two core
  cycles per 64-byte slot and two more per piece (a slot read can wait one more cycle for a
  park). A cancelled parked piece is therefore counted up to 2,062 core cycles after its fault
  completion is processed (section Pieces and translation), its invalidation's acknowledge is
  sent, or ``ats_up`` rises after its q reset. That figure is for a full buffer of 512 one-slot
  pieces (eight 4 KiB pieces take 1,054), while staging replays no other piece meanwhile, no hit
  received ahead of a cancelled piece waits for the host port, and every cancelled piece has
  been received whole. Otherwise it counts from the later of the last host beat of those
  replays and hits and the last receive beat of the cancelled piece.

Resets
------

The resets are asynchronous at the pins and synchronized inside, assertion and release alike.
Each must be held low for at least its minimum length.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low
     - clears
   * - ``rst_core_n``
     - 4 clk_core cycles
     - the whole block, then the region table in 256 cycles
   * - ``rst_h_n``
     - 8 clk_core cycles
     - host port, credits, control registers, pieces in the formatter
   * - ``rst_q_n``
     - 16 clk_core cycles
     - ATS port and its queues

- No port takes or offers a transfer while the logic behind it is in reset. ``rx_ready``,
  ``host_valid``, ``ats_req_valid``, ``ats_rsp_ready``, ``axil_*ready`` and ``axil_*valid``
  fall within 8 core cycles of the reset's pin falling and stay 0 until its logic is out of
  reset.
- The core reset is a whole-block reset. The cache, miss entries, staging, counters and the
  generation are cleared, ``host_up`` and ``ats_up`` fall, and ``clk_h_out`` and ``clk_q_out``
  stop while it is asserted. After its release the region table is cleared, and ``rx_ready``
  stays 0 and row commands written before that is done are ignored.
- An h reset alone drops the pieces held in the formatter, at most three (the one being sent
  and two that wait), and counts them in ``HOST_DROPS``. A write already partly sent is cut
  off, and the fabric must discard it when ``host_up`` falls. While the h reset is asserted the
  formatter takes no pieces, so hits and replays wait. Parked pieces stay, and no other state
  changes. AXI transactions in flight are lost.
- A q reset alone clears the ATS port and queues, drops an invalidation that is waiting or in
  progress without an acknowledge, and increments the generation. It then acts as an
  invalidation of every page: the cache is emptied, pieces that waited for a completion that
  has arrived are cancelled, translated pieces not yet started are cancelled, and requests
  still waiting are sent again under the new generation once ``ats_up`` rises.

When ats_up rises
~~~~~~~~~~~~~~~~~

``ats_up`` is 0 while the q logic is in reset, and then while the block invalidates every
page on its own. Pieces that the q reset cancels in staging can still be counted after it
rises (section Control registers). Edges below are core edges, counted from the release, which
is the first core edge that samples the reset pin high.

- The q logic leaves reset at the second ``clk_q`` edge at or after release + 2 for a q reset
  alone, and at or after release + 3 when the core reset is among the resets. After a core
  reset, ``clk_h`` edges fall on release + 2 + 2k and ``clk_q`` edges on release + 2 + 4k, so
  the q logic then leaves reset at release + 10. The forwarded clocks restart one period later,
  ``clk_h_out`` at release + 4 and ``clk_q_out`` at release + 6.
- The invalidation of every page walks the 64 sets of every bank. With nothing to drain,
  ``ats_up`` rises at the ``clk_q`` edge 76 core cycles after the q logic leaves reset.
- A piece that has started on the host port is sent whole, and ``ats_up`` rises no earlier
  than the first ``clk_q`` edge after the ``clk_h`` edge that takes its last beat, so it waits
  for the host credits that these beats need. A piece that an h reset cuts off holds nothing
  back.

.. list-table::
   :header-rows: 1

   * - reset
     - ``ats_up``
   * - ``rst_h_n`` alone
     - stays 1
   * - ``rst_core_n``, alone or with the others released at the same edge
     - 0 within 8 core cycles of the pin falling, 1 from release + 86
   * - ``rst_q_n`` alone
     - 0 within 8 core cycles of the pin falling, 1 from the first ``clk_q`` edge that is at
       least 76 core cycles after the q logic leaves reset and after the last beat of every
       piece that had started

A write that is partly received, or parked pieces whose entries must be cancelled, can delay
the walk further. While the fabric returns credits and no write is partly received,
``ats_up`` is back within 120 core cycles of the release.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two writes to one page, hit or miss
     - pieces leave in receive order
   * - a piece of a page whose request is outstanding
     - it joins that request and waits, no new request, unless an invalidation of the page has
       been processed since the request. The piece then requests the page again.
   * - a lookup and a fill of the same set in one cycle
     - the lookup may miss, and then joins the live entry
   * - two pages that map to one set
     - both can be cached in different ways, and a fill replaces an invalid way first
   * - two completions of one page
     - the later fill replaces the way that holds the page, so a page is held in one way only
   * - a completion and an invalidation of its page
     - the invalidation wins if it reaches the block first, and the completion is discarded
   * - an invalidation and a piece before its lookup
     - the lookup runs after the walk, misses and requests again
   * - an invalidation and a piece between lookup and formatter
     - the piece is cancelled unless its first beat has left
   * - an invalidation and a parked piece
     - the piece is cancelled, whether its completion has arrived or not
   * - an invalidation and a piece already started
     - the piece is sent whole before the acknowledge
   * - a row write and traffic
     - seen by writes received after the command finishes, free for writes inside
   * - two staging slots
     - never shared between pieces

Pin order
---------

The block is 239.328 um wide and 334.8 um tall, with its long edges west and east. Each
interface has the edge that faces its partner on the chip, so that no bus crosses the block.

- The transport parser abuts the west edge, so the receive port is placed there, below the
  region macros in the north-west corner. Its 512 data bits take the southern half of that
  span.
- The host fabric lies to the east. The 1024-bit host bus crosses the outer staging column
  to the east edge and uses nearly its whole height.
- The PCIe controller sits across the die to the north. The ATS port and the AXI4-Lite
  control port, which both come from that side, share the north edge.
- The clock pins stand at the centre of the south edge, next to the clock root, with the
  resets and the scan pins beside them in a window of 60 um. ``clk_core`` takes the centre
  track, so the tree and the forwarded clocks start from the middle of the block.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - pins
     - edge
     - from (um)
     - to (um)
     - layers
   * - receive
     - ``rx_*``
     - 645
     - west
     - 5.904
     - 154.768
     - M4, M6
   * - host write
     - ``host_*``
     - 1202
     - east
     - 5.100
     - 328.332
     - M4, M6
   * - ATS
     - ``ats_*``
     - 261
     - north
     - 5.292
     - 234.156
     - M5, M7
   * - control
     - ``axil_*``
     - 107
     - north
     - 5.100
     - 144.012
     - M5, M7
   * - clocks
     - ``clk_core``, ``scan_clk``, ``clk_h_out``, ``clk_q_out``
     - 4
     - south
     - 117.756
     - 123.516
     - M5
   * - resets
     - ``rst_*``
     - 3
     - south
     - 114.156
     - 121.164
     - M5, M7
   * - test
     - ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 34
     - south
     - 89.676
     - 149.648
     - M5, M7
   * - supplies
     - ``VDD``, ``VSS``
     - 2
     - over the core
     -
     -
     - M9 straps

Positions run from south to north on the west and east edges and from west to east on the
north and south edges. The south clock pins are ``scan_clk`` at 117.756 um, ``clk_core`` at
119.676 um, ``clk_h_out`` at 121.596 um and ``clk_q_out`` at 123.516 um.

The pin placer orders the bits of a bus by wire length, not by index, so every wide bus is
interleaved along its edge. The chip top must connect each bit from the pin file
(``rbt_pins.txt`` in the hand-off), which gives every pin with its direction, edge, layer,
position, order along the edge and place within its bus. ``make pin-order`` writes that file
from the routed database and fails when a pin is unplaced or off the edge of its interface.
