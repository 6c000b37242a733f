Releases
========

After release 1.0.1
-------------------

No release has been made since 1.0.1. The hand-off checks were extended and run on the build of
1.0.1 (``runs/18_handoff.rst``, review findings HR-9 to HR-14): the plain timer reads the
hand-off SDCs at SS, TT and FF in both modes, the black box also compares the reset pins and the
forwarded clocks, and the manifest lists the Liberty copies. ``make signoff
SIGNOFF_BARS=--release`` applies sign-off's release bars, under which the build of 1.0.1 gave
SIGNOFF PASS (29 passed, every figure as recorded) with the configuration of ``97955d2``.

Release 1.1, the power and area recovery on the 1.0.1 outline, is signed off but not released
(``runs/19`` to ``runs/30``). A clean clone of ``a76e57f`` had passed the whole sign-off, but its
pins had moved along their edges, so its run with the release bars was stopped. The pins have
their 1.0.1 places since ``fe2229d``; the flow's timing stages read sign-off's extraction since
``514043e`` and its constraints again on the extracted wires since ``e60232a``; the functional
ECO keeps the clk_core skew at SS within 55 ps on its extraction since ``8d7201c``.

The RTL of that layout had five defects, each seen at the ports: an invalidation acknowledged
while a started piece of a covered page still had beats to send, a completion used although an
invalidation of its page reached the block before it, a page cached twice in one set, a piece
counted twice when an h reset starts, and a new hit sent before the replay of an older piece of
its page. ``87dd24b`` mends all five, the testbench has a test for each that fails on the RTL
of ``36a3398``, and the flow made the layout again from synthesis (``runs/29_rtl_repair.rst``).
Nothing of the earlier layout was patched.

An invalidation's acknowledge still waited for host credits, or for the end of an h reset,
while pieces translated before it waited for the formatter, although none of them had started.
``c436f80`` checks those pieces in staging, and the started piece holds the acknowledge until its
last beat has left the host port register. The testbench times the acknowledge with no piece
started (fails on ``87dd24b``), and the flow made the layout again, with the clock pin's buffer
placed at the pin (``9641406``, ``runs/30_staging_check.rst``).

A clean clone of ``9641406`` (final DEF md5 ``6a251c98``, nothing in ``signoff/pending``) was built
with ``make`` and passed ``make signoff`` (SIGNOFF PASS, 29 checks, every 1.1 goal met; 7,231 s at
four jobs, up to 27.8 GB in use) and ``make -j 3 handoff``, which passed every check. ``111dc6c`` adds the figures that run recorded
to ``runs/signoff.csv``; it is the candidate for release 1.1. What is left is the run with
sign-off's release bars on a clean clone of it, which compares its figures with that file.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - release 1.0.1
     - release 1.1 candidate (``9641406``)
   * - sign-off
     - SIGNOFF PASS, both modes
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks (release bars not run)
   * - power on the workload, TT
     - 1.1: ≤ 116 mW
     - 203.49 mW
     - 105.33 mW
   * - macros' own power; standard cells' power
     - 1.1: ≤ 10 mW; ≤ 40 mW
     - 91.59; 45.90 mW
     - 8.70; 30.63 mW
   * - cell area
     - 1.1: ≤ 20,000 um²
     - 20,805.5 um²
     - 19,820.4 um²
   * - hold buffers and delay cells
     - 1.1: ≤ 10,000
     - 20,698
     - 4,283
   * - SLVT cells
     - 1.1: no more than 1.0.1's count
     - 21,917
     - 5,360
   * - setup, func, SS / TT / FF
     - ≥ 0; 1.1: ≥ +8.6 ps at SS
     - +13.6 / +116.2 / +161.6 ps
     - +11.1 / +111.2 / +164.7 ps
   * - hold, both modes, worst
     - ≥ 0; 1.1: ≥ +4.2 ps
     - +9.2 ps (FF)
     - +10.5 ps (FF)
   * - clk_core insertion and skew, SS
     - ≤ 380 ps, ≤ 60 ps
     - 320.5 ps, 43.0 ps
     - 366.9 ps, 54.2 ps
   * - mean clk_core latency from the pin, SS, no derate
     - the top balances against it
     - 281.0 ps
     - 319.9 ps
   * - static IR drop, VDD / VSS
     - ≤ 2% per rail
     - 1.49% / 1.64%
     - 0.89% / 1.09%
   * - bench figures (rx beats, hit pieces, lanes, sustained, random page, latency)
     - none worse than 1.0.1
     - 970, 2,000, 500, 500, 2,000, 12
     - the same

Release 1.0.1
-------------

Release 1.0.1 of Kilwinning-RBT is commit ``48bf154``. It corrects the hand-off of release 1.0
as the chip top's owner reads it (review findings HR-1 to HR-8 in ``doc/design_review.rst``).
The constraints and the layout flow are those of 1.0, the RTL is 1.0's less a module that
nothing instantiated, and the synthesized netlist and the final DEF are byte for byte the same
(final DEF md5 ``decac793``). A clean clone of the commit was built with ``make``,
signed off with ``make signoff`` and gathered with ``make handoff`` (``runs/17_release.rst``);
every figure below comes from that run. Timing, power and IR rest on the SRAMs' typical-only
views, derated 10% for timing, so they are estimates.

What changed since 1.0
~~~~~~~~~~~~~~~~~~~~~~

- Hand-off constraints: one SDC for each mode and corner, with every port budget resolved to a
  number and a reference pin, no ``source`` and no procedures. A plain timer that may read only
  the hand-off folder times the ports at SS in both modes and agrees with sign-off's figures for
  the same paths within 0.01 ps (tolerance 1 ps). Sign-off's Liberty copies, with the
  clock-gate condition removed, go into the folder for it.
- Parasitics: the views and the hand-off SPEF are OpenROAD's extraction of the final DEF, the
  same as sign-off's, in place of the layout tool's own, on which port slacks differed from
  sign-off's by up to 17.6 ps.
- Black box: Liberty views for shift mode as well, and the black-box comparison in both modes at
  SS, TT and FF (worst 1.0 ps, tolerances 5, 5 and 2 ps). The LEF check compares obstruction and
  pin extents per layer with every DEF shape.
- Manifest: the records in ``runs/`` no longer count as changed inputs, and the manifest names
  the clean commit.
- Lookup lanes: the plan and the interface note say what the RTL does; the top bench's
  ``+test=lanes`` case (also run at the end of ``+test=latency``) shows the host port sending a
  beat at every clk_h edge under one-piece hit writes (``lane_host_beats_per_kcycle`` 500).
- ``rtl/rbt_sync.sv``, which nothing instantiated, was removed.
- The interface note says that the miss entry in a request tag is the block's choice, so mutant
  101 stays a survivor for that reason.
- CI runs the routed checks as two sign-off runs side by side (29 min 58 s in a clean-clone trial, against 40 minutes for 1.0, ``runs/17_release.rst``).

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - release 1.0.1
   * - sign-off
     - SIGNOFF PASS, both modes
     - SIGNOFF PASS, 28 checks passed
   * - setup, func, SS / TT / FF
     - ≥ 0
     - +13.6 / +116.2 / +161.6 ps
   * - hold, both modes, worst
     - ≥ 0
     - +9.2 ps (FF)
   * - clk_core insertion, every corner
     - ≤ 380 ps
     - 320.5 ps at most (SS)
   * - clk_h, clk_q insertion
     - ≤ 450 ps
     - 308.1 ps at most (SS)
   * - skew in a domain, on 2:1 and 4:1 paths
     - ≤ 60 ps
     - 43.0 ps (clk_core, SS), 24.8 ps on crossings
   * - receive throughput, 4 KiB writes
     - ≥ 800 beats per 1,000 cycles
     - 970
   * - hit latency
     - ≤ 16 core cycles
     - 12
   * - lookup rate
     - ≥ 2,000 pieces per 1,000 cycles
     - 2,000 at the ports (11-cycle window); both pieces of a page-crossing write in one cycle
       (unit bench, 2.000 a cycle)
   * - host port under one-piece hit writes
     - one beat per clk_h cycle (500 per 1,000 core cycles)
     - 500, ``host_valid`` at every clk_h edge of 1,000
   * - static IR drop
     - ≤ 2% per rail
     - 1.49% VDD, 1.64% VSS
   * - SLVT share
     - ≤ 35%
     - 16.1%
   * - die
     - 79,700 to 80,500 um², 1.4:1
     - 239.3 × 334.8 um, 80,127 um²
   * - instances
     - about 85,000 planned, corrected to the built size
     - 139,775 (98,619 synthesized cells)
   * - black box against flat, both modes, SS / TT / FF
     - within 5 / 5 / 2 ps
     - 1.0 ps at most
   * - hand-off constraints in a plain timer, SS, both modes
     - within 1 ps of sign-off
     - 0.01 ps at most

Open
~~~~

- One mutant survives the testbench (``cmd_recent`` of one miss entry); the specification leaves
  the entry that a miss takes to the block (``tb/README.rst``).
- DRC was judged on the 164 windows that sign-off drew; 81,585 markers in 13 rules that stock
  ASAP7 blocks also break were not judged. The kit has no LVS deck, so LVS traced metal only.
- The block's SPEF and Liberty views do not hold the coupling of top wires in the channels that
  the LEF leaves open.
- CI meets its 30-minute aim by two seconds (29 min 58 s in a clean-clone trial).
- The SRAMs have typical views only; slow and fast views, once there are some, replace the
  derate.

Release 1.0
-----------

Release 1.0 of Kilwinning-RBT is commit ``39d5a45``. It is the routed, signed-off block at
4 cache banks with 22 SRAM macros, at 1.5 GHz on ``clk_core`` with the on-block ÷2 and ÷4 clocks,
and the hand-off views for the chip top. A clean clone of that commit was built with ``make``,
signed off with ``make signoff`` and gathered with ``make handoff`` (runs/16). Every figure below
comes from that run. Timing, power and IR rest on the SRAMs' typical-only views, derated 10% for
timing, so they are estimates.

What it contains
~~~~~~~~~~~~~~~~

- The RTL, its testbench with its case data, unit benches and two Murphi models.
- Constraints for the functional and the scan shift mode, with every exception and its reason
  in ``doc/constraints.rst``.
- The flow from synthesis to GDS with two ECO stages on the routed database, and the own checks
  on the routed database.
- The hand-off folder that ``make handoff`` writes under ``build/flow/handoff``: routed database,
  DEF, GDS, LEF, routed netlist, Liberty and SPEF at SS, TT and FF, the SDC of both modes, the pin
  order, the clock pin latencies and ``doc/integration.rst``, listed in ``MANIFEST.txt`` with size,
  sha256 and the make target that built each file.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - release 1.0
   * - sign-off
     - SIGNOFF PASS, both modes
     - SIGNOFF PASS, 28 checks passed
   * - setup, func, SS / TT / FF
     - ≥ 0
     - +13.6 / +116.2 / +161.6 ps
   * - hold, both modes, worst
     - ≥ 0
     - +9.2 ps (FF)
   * - clk_core insertion, every corner
     - ≤ 380 ps
     - 320.5 ps at most (SS)
   * - clk_h, clk_q insertion
     - ≤ 450 ps
     - 308.1 ps at most (SS)
   * - skew in a domain, on 2:1 and 4:1 paths
     - ≤ 60 ps
     - 43.0 ps (clk_core, SS), 24.8 ps on crossings
   * - receive throughput, 4 KiB writes
     - ≥ 800 beats per 1,000 cycles
     - 970
   * - hit latency
     - ≤ 16 core cycles
     - 12
   * - lookup rate
     - ≥ 2,000 pieces per 1,000 cycles
     - 2,000 at the ports (11-cycle window)
   * - static IR drop
     - ≤ 2% per rail
     - 1.49% VDD, 1.64% VSS
   * - SLVT share
     - ≤ 35%
     - 16.1%
   * - die
     - 79,700 to 80,500 um², 1.4:1
     - 239.3 × 334.8 um, 80,127 um²
   * - instances
     - about 85,000 planned, corrected to the built size
     - 139,775 (98,619 synthesized cells)

Open
~~~~

- The lanes translate two pieces a cycle only when the two come from one page-crossing write.
  Successive one-piece writes in different banks are translated at one a cycle, because admission
  takes one write a cycle; the plan allows the two pieces to come from successive writes. No RTL
  change was made for it in this release.
- One mutant survives the testbench (``cmd_recent`` of one miss entry, ``tb/README.rst``).
- DRC was judged on the 164 windows that sign-off drew; 81,585 markers in 13 rules that stock
  ASAP7 blocks also break were not judged. The kit has no LVS deck, so LVS traced metal only.
- CI at full size takes longer than its 30-minute aim (40 minutes in a clean-clone trial of the
  release commit, all ten steps passing).
- The SRAMs have typical views only; slow and fast views, once there are some, replace the
  derate.
