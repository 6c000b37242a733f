Design review
=============

The plan was reviewed against the requirements before design work started. Each fault below
was shown with a concrete case. The plan was changed to remove it, and the last column names
the testbench run, model run or flow run that covers it. Testbench runs are named by their
plusargs, and the models run with ``make model``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-1
     - A 1 KiB write at page offset 0xE00 hits on its first piece and misses on its second in
       a bank whose 8 entries are busy. The receive port stalls after beat 5 while the
       formatter has opened the first piece and waits for beats 6 and 7, and the replay that
       would free an entry never gets the formatter. A 4 KiB hit behind seven parked misses
       with staging full deadlocks the same way.
     - serious
     - A write passes the lookup point only when every missing piece holds its entry and all
       of its staging slots, so the receive stall happens at write boundaries and never
       blocks a replay.
     - ``make model`` (pipeline model, deadlock and slot ownership); ``+test=miss`` with
       completions held for 2,000 cycles in both shapes; ``+test=random +seed=1``
   * - DR-2
     - Write B joins the entry of write A at its tag read, and the completion arrives one
       cycle later. The replay walks only A's slots and frees the entry, so B parks into a
       freed or reused entry and is lost or sent to the wrong page, and a later hit C
       overtakes it.
     - serious
     - Entries go through waiting, replaying and draining and count the joined pieces that
       have not parked. An entry is freed only at a count of zero with an empty list, a
       lookup that matches a live entry joins it, and an allocation is visible to the next
       cycle's match.
     - ``make model`` (pipeline model with the join-to-park delay); ``+test=miss`` sweeping
       the completion from 2 cycles before to 70 cycles after B's tag read at 256 B and
       4 KiB
   * - DR-3
     - Page-crossing single-beat hits give two lookups in one cycle, but every piece needs its
       own host beat, so the host port limits the rate to 0.5 pieces per core cycle and the
       two-per-cycle figure could never be shown.
     - serious
     - The figure is defined at the lookup stage. A piece queue feeds the lanes from
       successive writes, a result queue lets lookups run ahead of the data, and the count
       is taken over cycles with two waiting hits in different banks. The rate for random
       pages is reported beside it.
     - ``+test=workload`` (``hit_pieces_per_kcycle``, goal 2,000, and the random-page rate)
   * - DR-4
     - For a 4 KiB aligned write the first 128-byte host beat needs receive beat 1, and at
       the odd clk_h phase the gearbox waits one more edge, which gives 17 or 18 cycles
       against 16.
     - serious
     - Latency is defined at the worst clk_h phase including the second receive beat. Lookup
       starts from the receive input register, and the first RTL aims at 14 cycles.
     - ``+test=latency`` over both clk_h phases, VA mod 128 in {0, 32, 64, 96}, 64, 128 and
       256 B and a page-crossing write (``hit_latency_cycles`` is the maximum)
   * - DR-5
     - A region row with a 57-bit base, a 57-bit limit and a 20-bit PASID already needs 134
       bits before the rights and a 22-bit key tag, so it does not fit the 128-bit macro.
     - serious
     - A row holds base 57, length 32, PASID 20, key tag 16, rights 2 and valid 1, and the
       key becomes 6 reserved bits, a 16-bit tag and a 10-bit index. The macros have no
       write mask, so row writes are whole rows.
     - ``+test=faults`` (last byte of a region and one past it, the largest region, a key
       that differs only in its top tag bit or in a reserved bit); ``+test=csr``
   * - DR-6
     - A hit reads its tag at cycle 4, the invalidation clears the valid bit at cycle 7,
       finds nothing parked or queued and acknowledges at cycle 8, and the hit enters the
       formatter at cycle 9 with the old PPN. A new write that joins a stale entry after the
       acknowledge gets the old PPN as well.
     - serious
     - Pieces carry VPN and PASID to the formatter, which checks every entering piece against
       the active invalidation. The acknowledge waits until the pipeline from the last tag
       read to the formatter has drained, and stale entries take no joins.
     - ``+test=invalidate`` sweeping the invalidation from 4 cycles before to 20 cycles
       after a hit's first beat, a replay's start and a stale marking; ``make model``
       (message and pipeline models)
   * - DR-7
     - A completion is in the q-to-core crossing when rst_q_n falls. The entry sends its
       request again with the same tag and is then reused for page B, and the late second
       completion writes page A's PPN under B. A 512-page invalidation that the reset cuts
       off at set 25 leaves sets 25 to 63 valid.
     - serious
     - The request tag holds a generation next to bank and entry. A q reset increments the
       generation, clears every valid bit and makes outstanding entries request again.
     - ``+test=reset_q`` asserting rst_q_n in each q cycle of a completion crossing, with a
       controller that still answers old requests; ``make model`` (message model)
   * - DR-8
     - A 4 KiB hit has sent 12 of its 32 host beats when rst_h_n falls. Hits are not kept in
       staging, so its first 1,536 bytes can't be sent again, and credits returned while the
       h synchronizer holds the reset are lost.
     - serious
     - An h reset drops the pieces held in the formatter and counts them, and ``host_up``
       tells the fabric when it may return credits.
     - ``+test=reset_h`` asserting rst_h_n at every host beat of a hit and of a replay;
       ``+test=credits``
   * - DR-9
     - rst_core_n stops the divided clocks, so synchronously reset h and q flops keep
       ats_rsp_ready and host_valid at 1 through the reset and up to the first divided edge
       after it.
     - serious
     - No port takes or offers a transfer while the logic behind it is in reset. The reset
       plan was changed again in the second review below.
     - ``+test=reset_core``, ``+test=reset_h``, ``+test=reset_q``, ``+test=reset_min`` with
       every external valid held at 1
   * - DR-10
     - At SS in LVT a divider flop and a bypass mux cost about 150 ps before the clk_h tree,
       so far clk_h sinks arrive at about 537 ps against 450 ps, and the matching core
       branch exceeds 380 ps.
     - serious
     - clk_h and clk_q are clock-gated copies of clk_core on one H-tree on M7 with SLVT
       clock cells.
     - Clock-tree trial at SS on the first placed database; ``scripts/clock_report.tcl``
       (insertion and crossing skew at every corner)
   * - DR-11
     - Four banks' valid bits, miss entries, compares and macro hold buffers need about
       2,840 um² in a cache channel of 2,621 um², and the drawn widths leave 18.6 um for the
       formatter channel and every halo.
     - serious
     - The miss entries move to the centre south. The cache channels keep only valid bits,
       tag compare, way select and hold buffers, and their widths come from the first
       synthesis at no more than 70% local density.
     - First synthesis cell count and area per unit in runs/; ``scripts/check_floorplan.tcl``
       with channel density after global placement
   * - DR-12
     - About 6,000 macro inputs need 50 ps of hold at every corner, which costs about 30,000
       hold buffers at five each.
     - minor
     - The macro clock pins are clocked early within the 60 ps skew limit, and the remaining
       hold buffers are budgeted in the channels.
     - Clock-tree trial (hold buffer count); first synthesis cell count and trial placement
       instance count in runs/

Second review
-------------

The changed plan was reviewed again with the same rules. These cases were found, and each
changed the plan as its outcome states.

.. list-table::
   :header-rows: 1
   :widths: 6 40 30 24

   * - case
     - failing case
     - outcome
     - covered by
   * - 1
     - After a core reset the controller still holds requests of the old block. The
       generation restarts at 0, so an old completion can match a new request of the same
       bank and entry and install the wrong translation.
     - ``ats_up`` falls during every core and q reset and the controller forgets every
       request when it falls. The generation separates q resets.
     - ``+test=reset_core``; ``make model`` (message model, fault 1)
   * - 2
     - An invalidation stays active until its drain ends, so the formatter check also
       cancels pieces whose translation came from a completion taken after the walk.
     - Each piece carries the epoch bit at its tag read or replay read. The epoch flips when
       the walk and its cancels are done, and the formatter cancels only pieces of the old
       epoch.
     - ``+test=invalidate``; ``make model`` (pipeline model)
   * - 3
     - Resets assert asynchronously into synchronously reset flops and into clock-gate
       enables while the other domains keep running.
     - Every reset pin goes through a two-flop synchronizer on the root clock for assertion
       and release, and a core reset holds the h and q gates open so that those domains take
       their reset.
     - ``+test=reset_min``; ``+test=reset_core``, ``+test=reset_h``, ``+test=reset_q``
   * - 4
     - A clk_q reset can lose an accepted invalidation, and the old translation stays in use
       in miss entries and queued pieces.
     - A q reset runs an internal invalidation of every page in every PASID without an
       acknowledge. The pipeline model added two conditions, given in the protocol model notes.
     - ``+test=reset_q``; ``make model`` (both models)
   * - 5
     - Region permissions survive a whole-block reset, because their valid bits are kept in
       SRAM, which the reset does not clear.
     - ``rbt_region`` clears its 1,024 rows after every core reset and holds ``rx_ready`` low
       until it is done.
     - ``+test=reset_core``

Floorplan at BANKS 4
--------------------

The floorplan of the architecture was drawn for 30 macros. At 4 banks the core is smaller, and
the layout departs from it where the table below says.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - case
     - severity
     - outcome
     - covered by
   * - FP-1
     - The core, sized at 62% utilization and 1.4:1, is 330 um tall, and a column of four
       fakeram_256x128 with its stacking and edge gaps needs 345 um, so staging does not fit as two
       facing columns of four.
     - moderate
     - Each staging group keeps three macros in its east column, and the fourth macros of the
       two groups face each other at the south edge, with the piece-list macros west of
       them. Their pins still face the formatter channel and the eastward bus. The longer
       reach to the south pair is timed like every other path.
     - routed runs in runs/, ``make check-floorplan``

Closure review of the landed design
-----------------------------------

The frozen design was read again after its first whole sign-off. Each row is a finding with its
case, what was done and the run that shows it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - case
     - severity
     - outcome
     - covered by
   * - CR-1
     - The outline was not held by a limit, so a rebuild could drift from the 62% outline of the
       frozen netlist.
     - minor
     - The limits hold die_area_um2 between 79,700 and 80,500 um². The floorplan still computes
       the outline from the synthesized netlist (80,127 um²).
     - sign-off's goals check
   * - CR-2
     - No make target ran the whole sign-off on the commit's own build, and a run beside other
       runs once ran out of memory and once filled the disk.
     - moderate
     - ``make signoff`` builds what sign-off reads, runs the own checks, checks free disk and
       runs the whole sign-off with ``--record``. The README gives its memory and disk.
     - the release run (runs/)
   * - CR-3
     - Setup had 5.6 ps at SS, and a netlist that changed only by dropped unread flops routed to
       -8.6 ps. The worst paths were clock-gate enables on DC gates and receive-port inputs
       carrying hold buffers that the routed extraction did not need.
     - serious
     - DC clock gates barred in layout, delay cells for hold repair, late hold buffers taken out
       in the functional ECO with a 10 ps setup margin. Sign-off setup +13.6 ps at SS.
     - ``make worst-paths``, runs/15
   * - CR-4
     - The densest macro channel was 75.7% full against the 70% the channels were sized for,
       13.7 to 17.9% of it hold buffers in the cache channels.
     - moderate
     - With delay cells for hold the densest channel is 66.3% (staging), and the row left the
       pending list.
     - ``make check-floorplan-routed``, runs/15
   * - CR-5
     - Five mutants survived the testbench: the translation queue's slot need, the splitter's
       piece write pointer, the staging list head, ``cmd_busy`` and ``cmd_recent``.
     - moderate
     - Four steps in ``+test=miss`` catch the first four (30 of 30 and 19 of 20). The
       ``cmd_recent`` mutant moves one entry's free by a cycle and shows only in a later miss's
       entry choice; it is not equivalent and stays a survivor (tb/README.rst).
     - sign-off's mutants check
   * - CR-6
     - ``hit_pieces_per_kcycle`` counted pieces received over 11 cycles, which a one-lane design
       would also reach. Counting translated pieces in the top bench would read inside the
       design, which sign-off's bench rules bar, and would not build on the netlists.
     - serious
     - The top figure stays on the ports. The unit bench of ``rbt_xlate`` measures the lanes over
       1,000 cycles: 2.000 a cycle for page-crossing pairs, but 1.001 for successive one-piece
       writes in different banks, because admission takes one write a cycle. That misses the
       plan's "from the same write or from successive writes". Open: admitting two writes a
       cycle needs a second head with its own entry probe, two region verdicts a cycle and two
       admissions to the splitter and staging.
     - ``tests/unit/rbt_xlate_split.sh``
   * - CR-7
     - When ``ats_up`` rises after each reset, and what the block does with credits beyond its
       64, were not specified.
     - moderate
     - Settled in the interface note from the RTL and modelled in the bench: core reset release
       + 86, q reset at least 76 cycles after the q logic leaves reset and after the last beat of
       every piece that had started (interface note, section When ats_up rises), h reset none;
       surplus credits are lost at 64.
     - ``+test=reset_core``, ``reset_h``, ``reset_q``, ``credits``
   * - CR-8
     - The splitter kept a 64-bit byte-enable mask that nothing read.
     - minor
     - Removed from the RTL (synthesis had already dropped the flops).
     - bench, equivalence, routed runs
   * - CR-9
     - The pipeline model left out the q reset path, the fill's three cycles and held-write
       demotion.
     - moderate
     - All three added, with five new seeded faults (23 of 23 caught). What is still left out
       is in the models note.
     - ``make model``
   * - CR-10
     - The plan's floorplan section gave the 8-bank macro counts.
     - minor
     - Brought to 4 banks (22 macros, 30,707 um²), and the figures of the documents to the
       release run.
     - doc/plan.rst
   * - CR-11
     - No clean-clone trial of the landing commit had run CI.
     - minor
     - The release commit was tried with ``.ci/run`` from a clean clone; time and memory are in
       the release run's record.
     - runs/

Hand-off review of release 1.0
------------------------------

Release 1.0 was read again as the chip top's owner reads a hand-off. Each row is a finding with
its case, what was done and the run that shows it. Release 1.0.1 carries the fixes
(``doc/release.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - case
     - severity
     - outcome
     - covered by
   * - HR-1
     - The hand-off SDCs were the project's own. They source sign-off's helper from an absolute
       path of this machine and compute each port budget with its procedures on the routed tree,
       and the top's timer has neither.
     - serious
     - ``scripts/handoff_sdc.tcl`` writes one SDC for each mode and corner from the routed
       netlist, in an OpenROAD session with only that corner loaded: no ``source``, no
       procedures, every budget a number with its ``-reference_pin``, and the clocks,
       uncertainty, derates, case analysis, drivers, loads and reset bound of the project's SDC.
       The hand-off SPEF is now OpenROAD's extraction of the final DEF, the same as sign-off's;
       on the layout tool's own extraction the port slacks differed from sign-off's by up to
       17.6 ps. A plain timer (OpenSTA) that may read only the hand-off folder times every port
       at SS and agrees with sign-off's figure for the same path within 0.01 ps in both modes,
       against a stated tolerance of 1 ps. The file trace was seen to fail on a session that
       sources the helper and on one that reads a Liberty file from the kit, and the comparison
       on a budget moved by 1 ps and on a slack moved by 1.5 ps.
     - ``make handoff`` (``handoff_timing_func``, ``handoff_timing_shift``), release run
       ``runs/17_release.rst``
   * - HR-2
     - The black box was compared with the flat design at SS in functional mode only, and the
       LEF's obstructions only by the layers they name.
     - moderate
     - Shift-mode Liberty views were added, and each view is compared with the flat design in
       both modes at SS, TT and FF, within 5, 5 and 2 ps. The largest difference is 1.0 ps. A
       view of another corner differs by 230 ps or more and a functional view in shift mode
       times no port against ``scan_clk``; both fail. The LEF's obstructions and pins cover
       every DEF shape on every layer, and a LEF without its largest M5 obstruction fails with
       438 shapes. What differs: the abstract leaves channels open (6 to 15% of the die on M1 to
       M4, 44% on M5, 27% on M6, 60% on M7), where a top wire couples to block nets that the
       block's SPEF and Liberty views do not hold, and the Liberty views leave out path
       exceptions with ``-through`` or ``-to``. The reset pins, ``scan_mode`` and the forwarded
       clocks are not among the compared ports.
     - ``make handoff`` (``handoff_box_*``, ``handoff_lef``), ``doc/integration.rst``
   * - HR-3
     - The release manifest named ``39d5a45+changes``, because the run rewrites its records in
       ``runs/`` before the manifest is written.
     - minor
     - The manifest takes the records in ``runs/`` as outputs of the run, not as inputs, and
       lists any other changed input file. It was seen to name ``+changes`` after a change to
       ``README.md`` and not after a change under ``runs/``.
     - release run's ``MANIFEST.txt`` (``runs/handoff/``)
   * - HR-4
     - Finding CR-6: the plan said that the lanes also take two pieces of successive writes in
       one cycle, which the RTL does not do, and which the requirement on the lookup rate does
       not need.
     - moderate
     - The plan and the interface note now say what the RTL does: the lanes take the two
       pieces of a page-crossing write in one cycle (2.000 a cycle in the unit bench) and one
       write is admitted a cycle. A write has at least one beat and a piece at least one host
       beat, so one-piece writes are limited by the host port, not the lanes. The top bench's
       ``+test=lanes`` case (also the last step of ``+test=latency``) offers one-piece hit writes
       back to back and checks ``host_valid`` at every clk_h edge for 1,000 clk_h cycles once
       the receive port refuses a beat; ``lane_host_beats_per_kcycle`` is 500, one beat per
       clk_h cycle. No miss, so no RTL change. The check was seen to fail with credits withheld.
     - ``+test=latency``, ``+test=lanes``, sign-off's bench in the release run
   * - HR-5
     - ``rtl/rbt_sync.sv`` was instantiated nowhere, yet the design file list and the synthesis
       settings named it.
     - minor
     - Removed. The synthesized netlist and the final DEF came out byte for byte the same as
       before (final DEF md5 ``decac793``), and equivalence of the routed netlist to the RTL
       passed.
     - clean-clone ``make gds`` and ``make equiv`` of the removal commit
   * - HR-6
     - Mutant 101 (``cmd_recent`` of miss entry 20) survives; it only moves which free entry a
       later miss takes.
     - minor
     - The requirements and the plan fix no rule for the entry that a new miss takes, so the
       interface note now says that the entry field of a request tag is the block's choice. The
       mutant stays a listed survivor with that reason.
     - sign-off's mutants in the release run
   * - HR-7
     - A clean-clone CI trial took 40 minutes against the 30-minute aim, 35 of them in one
       sign-off run of the routed checks.
     - moderate
     - The routed checks run as two sign-off runs side by side (slack and electrical at two
       jobs, placement to antenna at four), the flow step stops at the final DEF, and the GDS
       runs beside sign-off. A clean-clone trial ran ``.ci/run`` in 29 min 58 s, all eleven steps
       passing, with up to 24.2 GB in use.
     - ``make ci``, ``runs/17_release.rst``
   * - HR-8
     - Release 1.0.1 carries HR-1 to HR-7.
     - minor
     - Built from a clean clone of its commit with ``make``, ``make signoff`` and ``make
       handoff``.
     - ``runs/17_release.rst``, ``doc/release.rst``

Follow-up of the hand-off review
--------------------------------

A second reading of the 1.0.1 hand-off, against what the chip top will time, found the rows below.
None changes the design: the final DEF, the netlist and the views are the same bytes as in release
1.0.1, and the runs are in ``runs/18_handoff.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - case
     - severity
     - outcome
     - covered by
   * - HR-9
     - The plain timer read the hand-off SDCs at SS only. The TT and FF files were compared with
       sign-off's by their budgets, but no timer read them, and FF is the hold corner.
     - moderate
     - Each mode is timed at SS, TT and FF on the hand-off folder alone and compared with
       sign-off's figures of the same corner: 4,065 to 4,129 port checks per mode and corner agree
       within 0.01 ps (tolerance 1 ps), and every budget equals sign-off's. Fed sign-off's SS
       figures in place of FF, the comparison fails at 4,123 ports.
     - ``make handoff`` (``handoff_timing_<mode>_<corner>``)
   * - HR-10
     - The black box left out the reset pins, ``scan_mode`` and the forwarded clocks.
     - moderate
     - The reset pins are compared on a clocked budget of the comparison's own, since the
       constraints' bound cannot be held by a Liberty arc (integration note, section Hand-off);
       the forwarded clocks' late and early arrivals are compared; the ports that neither run
       times are listed, ``scan_mode`` among them. Largest difference 0.0 ps at the reset pins and
       0.6 ps at the forwarded clocks. The comparison was seen to fail on a flat arrival of
       ``clk_h_out`` moved by 3 ps and on a missing one.
     - ``make handoff`` (``handoff_box_*``)
   * - HR-11
     - The manifest did not list the Liberty copies in ``liberty/`` that the plain timer reads.
     - minor
     - The 54 copies are listed with the target that makes them; the manifest holds 77 files,
       each at the commit that built it.
     - ``MANIFEST.txt`` (``runs/handoff/handoff_corners.txt``)
   * - HR-12
     - The views' script said that a driving cell on the clock port would count into every arc
       of a view, which was never measured here.
     - minor
     - A functional view at SS written with the constraints' driving cells is the same file as
       the one written without them but for the library name that the trial gave it. The views are still written without, and the comment says what
       was measured.
     - ``runs/18_handoff.rst``
   * - HR-13
     - Some notes and run records told the work in the first person.
     - minor
     - Reworded; no figure changed.
     - ``git show 0ffd86b``
   * - HR-14
     - ``make signoff`` ran sign-off without its release bars, under which nothing may be open.
     - minor
     - ``make signoff SIGNOFF_BARS=--release`` adds them, without ``--record``, which sign-off
       refuses beside ``--release`` (SIGNOFF ERROR in the first attempt): a release run compares
       its figures with the record of an earlier ``make signoff``. On the build of release 1.0.1
       it gave SIGNOFF PASS, 29 passed, every figure as recorded.
     - ``runs/18_handoff.rst``

Review of the power plan of release 1.1
---------------------------------------

The clock gating and power section of the plan was reviewed before its RTL, by a reviewer who
had only the requirements and the plan. PR-1 to PR-5 were found while the plan was written,
PR-6 to PR-10 in the review.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - PR-1
     - The wrapper gate adds about 40 ps before each macro, and the clock-tree trial hung only
       macros that shared a net with registers, so the gated macros would stay on the tree's
       own branch and arrive 355 to 400 ps at SS: skew over 60 ps, far macros over the 380 ps
       cap, about 3,400 macro inputs short of hold at FF. As written the trial stopped at
       ``4_cts`` with an empty list of macro arrivals.
     - serious
     - The trial finds each gate as the driver of its macro's clock net, takes its clock pin off
       the net before the tree and hangs it afterwards on the branch and in the ICG cell (x3 to
       x5, LVT or RVT, slew within 85 ps) that bring the macro nearest the mean arrival of the
       registers around it less 5 ps. A macro whose registers all sit behind register gates
       searches the whole net.
     - ``make check-clocks`` (macros against their registers, SS, TT and FF);
       ``runs/20_macro_clock_gates.rst``
   * - PR-2
     - A reset-cleared registered enable keeps the region gates closed in the first cycle after
       the core reset, so rows 0, 256, 512 and 768 escape the clear, and no bench run reads
       them.
     - serious
     - The region enable takes ``clear_busy``, which is set in the first reset cycle. Each wrapper
       checks on the ungated clock that its chip enable implies the gate's enable, in reset
       cycles too, and two planted faults close the gate in and after the reset.
     - faults ``region_reset`` and ``region_after_reset`` (sign-off's faults check); the ports
       alone see neither, a listed miss in ``tb/README.rst``
   * - PR-3
     - A smaller netlist shrinks the 62%-sized outline below the locked die-area goal and moves
       every pin and macro.
     - serious
     - The core of release 1.0 is fixed in the floorplan settings, and the floorplan check holds
       the core to them with only a utilization ceiling.
     - ``make check-floorplan``, rule ``fixed_outline``; sign-off's goal ``die_area_um2``
   * - PR-4
     - Gating the miss-entry counters puts a gate enable on the worst setup path, about 45 ps
       earlier than its D pin, ending near -30 ps.
     - moderate
     - The counters and the rest of the admission logic stay ungated (``runs/19``). The gates of
       release 1.0 on that path (result register, entry keys) fell short once the register
       gates deepened the tree, and a gate whose enable misses the setup margin now takes the
       SLVT cell of its drive.
     - sign-off's slack check; ``runs/24_power_recovery.rst``
   * - PR-5
     - Removing 10,000 RVT hold cells raises the SLVT share from 16.1% to about 17.4% with no
       cell changed.
     - minor
     - The target is a count of SLVT cells, and the Vt swap on the routed database brings it down
       by swapping, not by removing other cells.
     - ``runs/24_power_recovery.rst``
   * - PR-6
     - Register gates drive 16 to 32 flops, and the plan placed only the macro gates in the tree.
       A gate of 73 ps left out of the balance would break the 60 ps skew cap within a domain and
       on 2:1 crossings.
     - serious
     - The tree builder balances the registers behind each gate with the ungated ones, as for the
       139 gates of 1.0.1, and the clock report counts gated registers and macros.
     - ``make check-clocks``
   * - PR-7
     - The register gate's enable margin of about 45 ps leaves out the gate's lead on its
       registers; from Liberty it is 59 to 107 ps, so an enable with +60 ps of slack in 1.0.1
       could end at -47 ps.
     - moderate
     - The plan states the margin from Liberty. Every gate enable is a timed endpoint of the
       flow's repair and of sign-off's slack check.
     - sign-off's slack check
   * - PR-8
     - The macro enable budget of about 450 ps leaves out the 5% derate and the launch skew;
       with them it is 334 to 392 ps, and a 400 ps cache enable would fail.
     - moderate
     - The budget is restated. The enables stay functions of flops, and their slack is reported
       after the tree and after routing; registering the cache enable a cycle ahead is the
       fallback, not needed so far.
     - sign-off's slack check; ``runs/20_macro_clock_gates.rst``
   * - PR-9
     - The macro gate's drive was chosen for the delay with no bound, so an x1 gate could give
       357 ps of slew at the macro pin, over the macro's 227 ps limit.
     - minor
     - Only x3 to x5 whose slew at the macro pin stays within 85 ps at SS are tried.
     - ``runs/20_macro_clock_gates.rst``; sign-off's electrical check
   * - PR-10
     - The DC variants of the gate were barred only by a reference to a section that did not
       name them.
     - minor
     - The plan names them, the layout settings bar them, and the floorplan check fails on any
       of them (seen to fail with one ICGx4DC placed).
     - ``make check-floorplan``, rule ``no_dc_gates``
