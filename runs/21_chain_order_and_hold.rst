Chain order and hold cells
==========================

Release 1.0.1 holds 20,698 hold buffers and delay cells, 20,116 of them named by hold repair.
The 16 scan chains were stitched after the first global placement by location alone, so a link
often leaves a flop that the clock tree reaches early for one that it reaches late, and such a
link needs hold delay. Scan inputs are timed in func mode as well, since case analysis on
``scan_en`` leaves the SI arcs, and a delay cell on a scan input switches with the data. We
ordered the chains again behind the clock tree (``02515f0``) and changed hold repair to give each
short endpoint one delay cell of the delay it needs (``5c44269``). The RTL is that of the branch
base, with the macro clock gates of ``28c6e9a``.

Clock tree stage
----------------

On the branch base (``87892aa``) the flow stops at ``4_cts`` with ``Error: cts_trial.tcl, 226
not enough arguments to math function "min"``. Every macro now sits behind its clock gate, so
no macro clock pin is taken off the tree, and the figure of their arrivals has no values. Every
run below used a local copy of that script with those two figure lines guarded, which is not
committed. Each macro gate then stays a load of the register tree, and its macro is reached
after the registers around it. That is not the clock structure of release 1.1. It makes hold at
the macro inputs harder than it will be, so the macro input class below is larger than it
should end up.

Cause
-----

- Behind the tree, 3,847 of the 29,998 SI endpoints were short of the 10 ps hold margin
  (worst -29.6 ps), and 19,271 of the 29,982 links joined flops of different leaf buffers. A
  least-squares fit over the links between groups gave, at FF, a hold slack of about 23 ps,
  less 1.07 times the capture flop's clock arrival after the launch flop's and 0.064 times the
  tree delay that the two flops do not share, plus 0.7 ps per um of link. Links within one
  leaf group averaged +27 ps. A link needs no cell when it stays in its leaf group, or when its
  capture flop is reached no later than its launch flop.
- Hold repair inserts a cell, times again and inserts another, so an endpoint short by 40 ps
  got a string of them. In the base, 3,485 hold cells drive another.
- Asked for a positive margin, the tool's hold repair also pads endpoints that meet it. In the
  run with the chain order alone, global routing found 467 endpoints short and inserted 3,284
  hold buffers. In the run of the first delay-cell change, 120 endpoints were left short after
  the delay cells, and the tool then inserted 4,795.

Fix
---

- Stage ``4_1_scan_order`` (``flow/scan_order.tcl``) runs between the clock tree and the
  repair behind it. Each chain keeps its clock, its length and its scan ports. A clock's flops
  are cut in halves across the longer side again and again, sorted by the centre of their leaf
  group, so that a group is split only where a chain must end. Each chain then takes whole leaf
  groups from the latest mean arrival to the earliest, and within a group the nearest flop
  comes next. Groups whose mean arrivals lie within 2 ps count as equal, and the nearest of
  them comes first, because routing moves the estimated arrivals by more than that. A trial
  order of the same flops with no tolerance, made outside the flow, gave 118 mm of scan links
  against 97 mm. The chain end rule for synchronizers is shared with the stitching
  (``flow/scan_rules.tcl``).
- The stage writes ``build/flow/scan_chains.tsv``, which ``make scan-sim`` and the routed
  floorplan check read. The stitching's record is now ``scan_chains_placed.tsv``, and the
  placed floorplan check reads it.
- Hold repair (``repair_hold`` in ``flow/load.tcl``) puts one HB1 delay cell in front of each
  short endpoint and grows it a size at a time up to HB4, and puts another in front only of a
  cell at HB4. An endpoint that has a delay cell of its own from an earlier stage grows that
  cell. A step that takes the endpoint's setup slack below the setup margin is taken back. The
  tool then repairs only what still misses (``-hold_missed_only``).
- The ECO repairs hold below 11 ps. Over the 2,760 func endpoints under 20 ps at FF in
  sign-off's slack check of the run with a 9 ps ECO margin, sign-off read hold up to 6.4 ps
  worse than the flow's extraction (5.4 ps at the macro inputs, 5.6 ps at SI pins).
- In shift mode the port-budget helper chooses its reference register differently in the flow
  than in sign-off. At FF the flow's came 18.2 ps later for ``scan_in[2]`` and 19.2 ps later for
  ``ats_rsp_data[68]``, which missed hold at sign-off by 11.6 and 7.1 ps in the delay cells
  run. The shift stages
  time the inputs 20 ps earlier (``shift_input_hold_lead``).
- An ECO stage that changes nothing copies its input with the time of now, so the next make
  call no longer runs it again.

Runs
----

Every run is ``make`` at THREADS=6 with the local copy of the clock tree stage. Sign-off's
figures come from ``signoff run signoff/rbt.toml --only slack -j 4`` on the final DEF (``-j 2``
for the base and the delay cells run).

.. list-table::
   :header-rows: 1

   * - run
     - flow
     - sign-off slack check
   * - base
     - ``87892aa``
     - FAIL: hold in shift at TT and FF
   * - chain order
     - ``02515f0``
     - not run
   * - delay cells, tool padding all ends
     - ``02515f0`` with a first form of the delay cells, not committed
     - not run
   * - delay cells
     - ``5c44269`` without the ECO and shift margins
     - FAIL: hold in shift at TT and FF (-11.6 ps, ``scan_in[2]``); setup +19.3 ps
   * - delay cells, ECO hold margin 9 ps
     - ``5c44269`` with an ECO hold margin of 9 ps
     - PASS; hold +3.6 ps at FF, short of the +4.2 ps target
   * - final
     - ``5c44269``
     - PASS; setup +19.1 ps at SS, hold +6.6 ps at FF

Hold buffers and delay cells
----------------------------

``make hold-cells`` (``scripts/hold_cells.tcl``) classes each cell by the pins at the end of its
string: a port or a port's own buffer at either end, then a macro pin, then a functional data
pin, and a scan input only when every sink is an SI pin. The second figure of each cell is the
number of cells that drive another hold cell.

.. list-table::
   :header-rows: 1

   * - class
     - release 1.0.1
     - base
     - chain order
     - delay cells, tool padding all ends
     - final
   * - scan input
     - 12,607 / 2,608
     - 10,418 / 1,412
     - 474 / 89
     - 509 / 110
     - 157 / 1
   * - functional data
     - 3,781 / 1,428
     - 2,026 / 297
     - 2,721 / 576
     - 2,929 / 837
     - 712 / 180
   * - macro input
     - 1,892 / 64
     - 2,793 / 493
     - 3,314 / 1,053
     - 5,009 / 2,478
     - 2,358 / 12
   * - port
     - 2,418 / 1,649
     - 2,060 / 1,283
     - 2,616 / 1,823
     - 1,835 / 1,159
     - 1,297 / 646
   * - total
     - 20,698 / 5,749
     - 17,297 / 3,485
     - 9,125 / 3,541
     - 10,282 / 4,584
     - 4,524 / 839

The run with tool padding was counted before the port class took in a port's own buffer, so
its port and functional data figures split the same cells differently. The delay cells run
ended with 4,344 cells and the run with a 9 ps ECO margin with 4,481. In the final run the
repair behind the tree left 3,617 cells, shift hold 3,820, global routing 4,473 and the shift
ECO 4,524. Each of the 839 cells that drive another drives that one alone. All but 32 tool
buffers are the front cells of strings in front of endpoints that need more delay than one HB4
gives, 646 of them on input port paths, and 654 were put in behind the tree.

The chain order stage reports, against the stitched chains:

.. code-block:: text

   scan_cells_removed           431
   scan_links_between_groups    1173 (stitched 19271)
   scan_links_late              66
   scan_wire_um                 97567 (stitched 100824)
   scan_hold_short              362 (stitched 3847)
   scan_hold_worst_ps           -11.7 (stitched -29.6)

The 431 cells were buffers and inverters that repair had put on the old links. The 66 late links
join groups whose own mean arrivals were within 2 ps but whose end flops differ by more. Of the
362 short SI endpoints, 248 lie within one leaf group, short by at most 4.1 ps.

Timing and area
---------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0.1
     - base
     - final
   * - setup, func, SS (ps)
     - +13.6
     - +7.6
     - +19.1
   * - hold, func, SS / TT / FF (ps)
     - not kept by mode
     - +23.9 / +14.9 / +10.1
     - +22.6 / +15.7 / +6.6
   * - hold, shift, SS / TT / FF (ps)
     - not kept by mode
     - +8.0 / -1.0 / -7.7
     - +22.6 / +15.7 / +6.6
   * - hold, both modes, SS / TT / FF (ps)
     - +27.5 / +16.4 / +9.2
     - +8.0 / -1.0 / -7.7
     - +22.6 / +15.7 / +6.6
   * - cells
     - 136,129
     - 133,591
     - 119,569
   * - cell area (um²)
     - 20,805.5
     - 20,696.3
     - 19,867.4
   * - utilization
     - 65.4%
     - 65.29%
     - 64.24%
   * - SLVT share
     - 16.1%
     - 16.14%
     - 14.84%
   * - densest macro channel
     - 66.3%
     - 65.7%
     - 60.2%
   * - router and antenna violations
     - 0, 0
     - 0, 0
     - 0, 0

Release 1.0.1's figures are those of its release run (``runs/17_release.rst``). The base's worst
hold was ``scan_in[14]`` to ``u_fmt.host_data[479]`` in shift at FF. The final worst setup path
runs inside the miss entries (``u_miss.cmd_q[3]`` to ``u_miss.second_q[2]``), and the final worst
hold, in both modes at FF, is ``write_ppn_q[122]`` into the bank 1 data macro's ``wd_in``, one of
the macro inputs that the local clock tree makes harder. The flow's own extraction gave the base
+10.1 ps setup and +10.3 ps hold, and the final layout +13.9 ps and +11.0 ps.

Scan shift
----------

``make scan-sim`` on the final routed database shifted a pattern through every chain:
``PASS scan_sim: 16 chains, 2232 shifts``. With ``FAULT=1``, which rewires the SI of position
1,000 of chain 5 to skip a flop, it failed as it should: ``chain 5: 1976 flops, 126 of 256 bits
wrong, first at shift 1976`` and ``FAIL scan_sim: 1 of 16 chains broken``. The routed floorplan
check passed its chain rules on the new record (``chain_links``, ``chain_balance``,
``chain_ends``), and failed ``chain_links`` when given the stitching's record instead.
``make equiv`` proved the final netlist equal to the RTL, and ``make hold-cells`` failed on
release 1.0.1's database (20,698, ceiling 10,000).

Not checked
-----------

- The clock tree stage of the branch is broken, so every figure rests on a copy of it that is
  not committed. The macro input class and the hold at macro inputs will change with the macro
  gates hung on the tree.
- Sign-off ran the slack check alone: no power, electrical, DRC or bench run was made on these
  layouts, so the power that the scan inputs' delay cells gave back is not measured.
- The shift input lead of 20 ps rests on two ports of one layout. The helper's reference in the
  flow differs from sign-off's by design, and the lead may need to follow it.
- The clock report (``make check-clocks``), the reset and clock simulations and ``make ci`` were
  not run. The chain order does not touch the tree.
- The 2 ps tolerance of the chain order was weighed on the trial order alone, not by a flow run
  with no tolerance.
