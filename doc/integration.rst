Kilwinning-RBT integration notes
================================

Kilwinning-RBT is delivered as one flat hard block, ``rbt``, and the NIC places two copies, one
per port. The block takes receive writes from the transport parser on its west edge, sends posted
writes to the host fabric on its east edge, and talks to the PCIe controller and the AXI4-Lite
master on its north edge. Clocks, resets and test pins are at the south centre. What is seen at the
ports and registers is specified in the interface note (``doc/interface.rst``), and these notes give
only what the chip top needs beyond it.

These notes describe release 1.1, which recovers power and area on the footprint, pins, pin order
and macro places of release 1.0.1. What changed for the top is in section Changes from 1.0.1. The
figures below come from the whole sign-off of a clean clone of commit ``9641406`` (RTL of
``c436f80``, final DEF md5 ``6a251c98``), with every pin at its 1.0.1 layer and shape: SIGNOFF PASS,
29 checks, and the project's own checks and hand-off checks of that clone (``runs/30_staging_check.rst``).
Release 1.1 is not released yet: the run with sign-off's release bars has not been made (section
Open items).
Timing, power and IR rest on the SRAMs' typical-only views, so they are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - release run
   * - die
     - 239.3 × 334.8 um (80,127 um²), long edges west and east
   * - instances
     - 120,956 (117,310 cells, 3,624 taps, 22 macros), fill cells not counted
   * - macros
     - 12 fakeram_256x128, 8 fakeram7_64x256, 2 fakeram_256x64
   * - signal layers
     - M1 to M7 (routed wires on M2 to M7)
   * - supply layers
     - M8 and M9, block supply pins on M9
   * - setup slack, functional mode
     - +11.1 ps at SS, +111.2 at TT, +164.7 at FF
   * - setup slack, shift mode
     - +523.2 ps at SS
   * - hold slack, both modes
     - +23.7 ps at SS, +16.2 at TT, +10.5 at FF
   * - power on the workload
     - 105.3 mW (TT, the workload run; 1.0.1: 203.5 mW)
   * - static IR drop
     - 0.89% on VDD, 1.09% on VSS

Hand-off
--------

``make handoff`` gathers what the top receives: the routed database and its DEF, the GDS, the LEF,
the netlist, Liberty for each mode and corner (``rbt_SS.lib`` for functional mode,
``rbt_shift_SS.lib`` for shift mode, and likewise at TT and FF), SPEF for each corner, an SDC for
each mode and corner, the pin order, the measured latency of each clock pin in each mode and corner, and a
copy of these notes. Each file is built from the checkout, and a manifest names the make target
that built it.

Before it passes, each Liberty view is timed as a black box and compared port by port with the
flat routed design under the same port delays, in both modes at SS, TT and FF. Setup and hold are
compared at every corner. TT is included because its views are handed off too. The tolerance is
5 ps at SS and TT and 2 ps at FF, where some ports keep less than 10 ps of hold slack. Both lie
well above the model's own error, which stays within 1 ps, and well below what a view of another
corner gives (230 ps or more at the worst port). A functional view in place of a shift view times
no port against ``scan_clk`` and fails as well. Each view is written in a session with only its
own mode and corner loaded, since a session with several corners gives the fast view the slow
corner's delays. The figures below are those of release 1.0.1 (``make handoff`` of commit
``936b1ae``, ``runs/18_handoff.rst``); the release run of 1.1 repeats every check, and its
figures are in ``runs/handoff/handoff_check.txt``:

.. list-table::
   :header-rows: 1

   * - mode
     - ports timed (setup and hold)
     - worst difference, SS
     - TT
     - FF
   * - functional
     - 2,133
     - 0.7 ps
     - 0.6 ps
     - 0.4 ps
   * - shift
     - 2,150
     - 0.9 ps
     - 1.0 ps
     - 0.5 ps

The ports include the three reset pins. The constraints bound each of them by a maximum delay of
666.7 ps to its synchronizer's first stage, ignoring clock latency, with no hold check. No Liberty
arc can hold such a bound, so the views give the reset pins setup and hold arcs against the root
clock, as for a synchronous input. The comparison times them in both runs against the root clock
with a 300 ps budget of its own, which is no requirement, and the arcs agree with the flat design
to 0.0 ps. A top that treats the resets as asynchronous, as the block does, sets a false path for
hold to these pins and bounds their setup as it bounds its own reset tree; the hand-off SDC's
maximum delay serves in flat timing.

The late and early rising arrivals of ``clk_h_out`` and ``clk_q_out`` at their pins, with the
constraints' derates, agree with the flat design within 0.6 ps in both modes at every corner
(functional mode at SS: 357.5 and 308.6 ps flat, 357.9 and 308.5 ps from the view, for
``clk_h_out``, release 1.0.1). ``scan_mode`` is held by case analysis in both modes, and ``scan_en`` and
``scan_in`` in functional mode, so neither run times them; nor does either run time the unused
bits listed in section Unused port bits. The report of each run lists these ports.

The LEF is checked against the routed DEF layer by layer, with the cells and macros drawn from
their own LEFs. Every shape of the DEF lies under an obstruction or a pin of the LEF. The abstract
does not block whole layers, though. It covers the metal and closes the narrow gaps, and leaves
wide channels open to the top's router: 6 to 15% of the die on M1 to M4, 44% on M5, 27% on M6 and
60% on M7. M8 and M9 are blocked only where the straps are. A top wire in such a channel couples to
the block's nets, which the block's SPEF and Liberty views do not include. The top should keep its
signals off the block or time them with that coupling.

Clocks
------

``clk_core`` (1.5 GHz from the chip PLL) and ``scan_clk`` (100 MHz from a test pin) enter at the
south centre on M5, with ``clk_core`` on the middle track. A root mux selects ``scan_clk`` when
``scan_mode`` is 1. The ÷2 and ÷4 clocks are made inside by clock gates on the ``clk_core`` tree.

.. list-table::
   :header-rows: 1

   * - domain
     - insertion, SS
     - TT
     - FF
     - limit
     - skew, SS
   * - clk_core
     - 312.8 to 366.9 ps
     - 245.6 to 285.0 ps
     - 209.3 to 242.8 ps
     - 380 ps
     - 54.2 ps
   * - clk_h
     - 313.4 to 355.7 ps
     - 249.6 to 288.6 ps
     - 214.3 to 252.3 ps
     - 450 ps
     - 42.3 ps
   * - clk_q
     - 325.3 to 357.8 ps
     - 254.8 to 286.0 ps
     - 217.1 to 248.3 ps
     - 450 ps
     - 32.5 ps

The figures are late arrivals with the constraints' 5% derate, from ``make check-clocks`` on the
build of ``9641406``. The 22 SRAM macros, each clocked through its own clock gate, arrive at
326.8 to 344.7 ps at SS, inside the clk_core range. The clk_core insertion and skew at SS are
13.1 and 5.8 ps within their limits. The clock report extracts with the layout tool's own
extractor, while sign-off uses OpenROAD's, which read the latest register 1.3 ps later on the
layout of ``8d7201c``. The skew between launch and capture registers of the 2:1 and 4:1
crossings is at most 33.8 ps in either direction at any corner (``make check-clocks``, SS, TT
and FF). The top balances the parser and the PCIe controller
against the block by the clock pin latencies of the hand-off, not by the ranges above.

``clk_h_out`` and ``clk_q_out`` leave at the south centre beside ``clk_core``. Their gates open on
the same enables as the internal ``clk_h`` and ``clk_q``, so every rising edge of a forwarded clock
is a rising edge of ``clk_core``, and each stays high for half a core period (333 ps). The duty
cycle is therefore 25% for ``clk_h_out`` and 12.5% for ``clk_q_out``, and the port budgets count
from rising edges only. Both are held low while the core reset is asserted. In shift mode they
follow ``scan_clk``. Their latency from the ``clk_core`` pin is in the hand-off's clock latency file
(366.8 ps for ``clk_h_out`` and 362.2 ps for ``clk_q_out`` at SS, without derates, on the
build of ``9641406``).

The SDC carries setup uncertainty of 3% of each period (20, 40 and 80 ps) and 8 ps for hold.
The block keeps no other margin for the jitter of ``clk_core``.

Port budgets
------------

Budgets count from the mean clock arrival at the block's port registers, and the outside part is
given below. The top must clock the parser, the fabric, the AXI4-Lite master and the PCIe
controller so that their edges stand at that arrival, which is the clock pin latency of the
hand-off. Any offset between the two comes out of the outside part.

.. list-table::
   :header-rows: 1

   * - ports
     - side
     - clock
     - outside part, in and out
     - driver and load that the block assumes
   * - ``rx_*``
     - west
     - clk_core
     - 300 ps (the parser abuts)
     - BUFx4 on inputs, 4 fF on ``rx_ready``
   * - ``host_*``
     - east
     - clk_h
     - 600 ps
     - BUFx4, 8 fF
   * - ``axil_*``
     - north
     - clk_h
     - 650 ps
     - BUFx4, 8 fF
   * - ``ats_*``
     - north
     - clk_q
     - 1,450 ps (the controller sits across the die)
     - BUFx4, 10 fF
   * - ``scan_in``, ``scan_en``, ``scan_out``, in shift mode
     - south
     - scan_clk
     - 2,000 ps
     - BUFx4, 10 fF
   * - ``clk_core``, ``scan_clk``
     - south centre
     -
     -
     - BUFx8
   * - ``clk_h_out``, ``clk_q_out``
     - south centre
     -
     -
     - 10 fF
   * - ``rst_core_n``, ``rst_h_n``, ``rst_q_n``
     - south
     - asynchronous
     - no budget (the block bounds its own path from each pin to the first synchronizer stage to
       666.7 ps)
     - BUFx4

The minimum delays are 0 on every port. The block thus assumes that an input changes no earlier
than the clock edge at its port registers, and that an output's receiver needs no hold time
after that edge. In shift mode the functional ports are also driven and strobed by the tester on
``scan_clk`` with the 2,000 ps budget. In functional mode ``scan_out`` carries register values
and has 300 ps against ``clk_core``. A weaker driver or a larger load than the table gives must be
timed again with the block's Liberty views.

Changes from 1.0.1
------------------

Release 1.1 gates the clock of each SRAM macro in its wrapper and puts 28,068 of the 29,998
registers behind 224 clock gates. The die, the macro places, the supply pins and the set of
hand-off files are those of 1.0.1, and every signal pin has the layer and shape that it had in
1.0.1's DEF (the floorplan check compares each pin with a table written from that DEF). For the
top, this changes:

- Clock pin latencies. Most registers and every macro now sit behind a clock gate on the
  ``clk_core`` tree, which adds a gate stage to their branches. On the build of ``9641406``
  the mean late arrival at the registers from the ``clk_core`` pin, without derates, rose from
  281.0 to 319.9 ps at SS, from 220.7 to 251.9 ps at TT and from 189.1 to 216.0 ps at FF.
  ``clk_h_out`` and ``clk_q_out`` rose by 27.6 and 23.3 ps at SS. In shift mode the arrival
  from ``scan_clk`` fell, from 452.0 to 402.7 ps at SS. The top takes the new figures from the hand-off's clock latency file and moves
  its clocks to the parser, the fabric, the AXI4-Lite master and the PCIe controller by the same
  amounts, or gives that difference out of the outside parts of the port budgets.
- Views. The Liberty views, SPEF, SDCs, netlist and LEF are written again from the new layout.
  Port budgets, drivers and loads are unchanged; the hand-off SDCs' reference pins are the
  registers nearest the new mean arrival and differ from 1.0.1's.
- Power. The block draws 105.3 mW on the workload at TT instead of 203.5 mW, with the
  specification's 3 mW for each macro counted in both. The macros' own Liberty power fell from
  91.6 to 8.7 mW, since a macro's clock pin now toggles only in the cycles that may access it.
- Clock skew. The clk_core skew at SS is 54.2 ps of the 60 ps limit (1.0.1: 43.0 ps), and the
  latest register arrives at 366.9 ps of the 380 ps limit (section Clocks).

Hand-off constraints
--------------------

The project's SDCs compute each port budget with sign-off's helper, which the top's timer does not
have. The hand-off therefore carries one SDC for each mode and corner (``rbt_func_SS.sdc`` to
``rbt_shift_FF.sdc``), written by ``make handoff-sdc`` from the routed netlist. Each holds the
clocks, uncertainty, derates, case analysis, driving cells and loads, and the reset bound of the
project's SDC, with every budget resolved to a number and a ``-reference_pin``. It has no
``source``, no procedures and no variables. Pin names are the flat netlist's, and buses are given
as ``name[*]``.

One file per corner is needed because the reference pin is the register nearest the mean clock
arrival, and that register changes from corner to corner. Each file is written in a session with
only its corner loaded, on the hand-off's own netlist and SPEF; in a session with several corners
other registers are picked.

The SPEF of the hand-off is the final DEF extracted by OpenROAD's extractor with the kit's rules
and via resistances, as sign-off extracts it, and apart from its header it is the same file as
sign-off's. The kit has one set of RC rules, so ``rbt_SS.spef``, ``rbt_TT.spef`` and
``rbt_FF.spef`` are the same extraction under each corner's name. The Liberty views are timed on
it too.

``make handoff`` then times each mode at SS, TT and FF in a plain timer (OpenSTA alone) that may
read only the hand-off folder: the netlist, the corner's SPEF, the corner's Liberty copies in
``liberty/`` and the new SDC of that mode and corner. The manifest lists each Liberty copy. The session runs under strace and fails on any other file that it opens, apart from the
timer's own runtime. For each port it takes the worst setup and hold path that starts or ends
there and compares the slack with sign-off's figure for the same path: an output's own slack,
and for an input the slack of the register that the port's worst path ends at, where sign-off's
worst path to that register starts at the port. Where sign-off's worst path to the register
starts elsewhere, its slack there must be no larger than the port's. Every port is also compared
with the same timer reading the project's SDC and helper. The tolerance is 1 ps, which leaves
room for the rounding of budgets to 0.1 fs in the written SDC and of slacks in the reports.

On release 1.0.1's routed database (``make handoff`` of commit ``936b1ae``,
``runs/18_handoff.rst``), every budget of the six files equals sign-off's ``effective.sdc`` of the
same mode and corner, numbers and reference pins alike, and the port slacks agree with sign-off's
of the same corner:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - port checks against sign-off's same path
     - input checks bounded by sign-off's register slack
     - largest difference to sign-off
     - largest difference to the project's SDC
     - worst port hold slack
   * - functional
     - SS
     - 4,065
     - 198
     - 0.01 ps
     - 0.00 ps
     - 68.25 ps
   * - functional
     - TT
     - 4,074
     - 189
     - 0.01 ps
     - 0.00 ps
     - 38.05 ps
   * - functional
     - FF
     - 4,074
     - 189
     - 0.01 ps
     - 0.00 ps
     - 16.73 ps
   * - shift
     - SS
     - 4,117
     - 180
     - 0.01 ps
     - 0.00 ps
     - 47.60 ps
   * - shift
     - TT
     - 4,119
     - 178
     - 0.01 ps
     - 0.00 ps
     - 24.84 ps
   * - shift
     - FF
     - 4,129
     - 168
     - 0.01 ps
     - 0.00 ps
     - 9.23 ps

Before the hand-off carried this extraction, its SPEF came from the layout tool's own extractor,
and the port slacks on it differed from sign-off's by -11.8 to +11.3 ps in functional mode and
-14.6 to +17.6 ps in shift mode, so the comparison failed.

Resets
------

The three reset pins are asynchronous and active low, and each goes through a two-flop
synchronizer on the root clock. ``clk_core`` must therefore run during every reset. The minimum
low time of each pin (4, 8 and 16 core cycles for ``rst_core_n``, ``rst_h_n`` and ``rst_q_n``) and
what each reset clears are in the interface note, section Resets.

At power-up the block expects this sequence:

1. ``clk_core`` runs, with ``scan_mode``, ``scan_en`` and ``scan_in`` at 0.
2. Each pin is held low for at least its minimum. Holding all three for 16 core cycles covers
   every minimum. They may be released in any order.
3. After ``rst_core_n`` rises, the block clears its region table, and ``rx_ready`` stays 0 for at
   most 300 core cycles.
4. Software writes the region table through the AXI4-Lite registers before traffic starts, since
   every row is invalid after a core reset.

Each reset may also be applied alone in mid-traffic. No port takes or offers a transfer while the
logic behind it is in reset.

Host and ATS handshakes
-----------------------

``host_up`` (on clk_h) tells the fabric that the host side of the block is out of reset.
``ats_up`` (on clk_q) tells the PCIe controller the same of the ATS side. The top must connect
both, because the fabric and the controller each have duties when the signal falls and when it
rises:

- The host credit rules, the credits that the block holds, what the fabric returns after
  ``host_up`` rises and what happens to a write that an h reset cuts off are in the interface
  note, section Host port, with the reset cases in section Resets. The block sends a beat only
  when it holds a credit, and it has no ready input.
- What the controller must forget when ``ats_up`` falls, when ``ats_up`` rises after each kind of
  reset, and how an invalidation lost in a reset is treated, are in the interface note, sections
  ATS port and Resets.

Power
-----

The block has two supply nets, ``VDD`` and ``VSS``. Its pins are the M9 straps of its mesh, each
1.6 um wide and running north to south over the whole die height, one strap of each net every
10.8 um with the two nets alternating 5.4 um apart (21 VDD and 22 VSS pins on the 239.3 um die,
counted in the DEF of the power grid stage). Below them the M8 straps are 0.576 um at 10.8 um, then M6 and M5
straps and the M1 and M2 followpins (``flow/pdn.tcl``). The macros take their supply from the M5
straps that run over them.

Sign-off fed the grid at every M9 strap, so the drop (0.89% on VDD and 1.09% on VSS, on the
workload's activity, whole sign-off of ``9641406``, ``runs/30_staging_check.rst``) is the block's
own. The specification's 2% per rail holds for the block and the top together, so the top's drop
to these pins may take at most 1.11% on VDD and 0.91% on VSS unless the share is set otherwise
(1.0.1: 0.51% and 0.36%). The layout of ``8d7201c`` read 1.96% on VSS at a clock leaf buffer west
of the cache, and the cause of that figure was not looked for. The drop analysis takes each SRAM
macro as 3 mW, as the specification states, and the top should take the same figure for the
macros inside the block.

SRAM views
----------

The 22 macros have a typical view only. The SDC of both modes derates their cell delays by 10%
early and late, against 5% for standard cells and nets, and sign-off checks that derate. Setup,
hold, power and IR figures, and the block's Liberty views where a path passes a macro, rest on
these views and are estimates. A slow or fast view of the macros, once there is one, replaces the
derate and can move the 11.1 ps of setup slack at SS.

Unused port bits
----------------

These port bits belong to no field of the interface. The outputs are driven with constant 0 and
the inputs are not read (``[[allow]]`` in ``signoff/rbt.toml``).

.. list-table::
   :header-rows: 1

   * - bits
     - direction
     - reason
   * - ``ats_req_data[127:79]``
     - out, 0
     - above the VPN of a translation request
   * - ``axil_bresp[1:0]``, ``axil_rresp[1:0]``
     - out, 0
     - every response is OKAY
   * - ``ats_rsp_data[127:84]``
     - in, unread
     - above the size field of an invalidation request
   * - ``axil_awaddr[1:0]``, ``axil_araddr[1:0]``
     - in, unread
     - registers are 32-bit words

Open items
----------

- Release 1.1 has passed the whole sign-off and the hand-off checks, but not yet the run with
  sign-off's release bars.
- Setup has 11.1 ps to spare at SS on typical-only SRAM views. The flow's timing stages read
  sign-off's extraction and constraints as sign-off does, and their worst setup path agrees
  with sign-off's within 0.5 ps.
- DRC was judged on the windows that sign-off drew, which were clean. 86,851 markers in rules that stock ASAP7 blocks
  also break were not judged (``runs/30_staging_check.rst``), and the top's DRC of the merged GDS can show them. LVS traced metal to
  the cells' pins, because the kit has no LVS deck.
- The lookup rate of 2,000 pieces per 1,000 cycles is measured at the ports over the 11 cycles in
  which two hit pieces wait in different banks; sustained, the host port limits it to 500. The
  lanes take the two pieces of one page-crossing write in a cycle and one write is admitted a
  cycle, so one-piece writes are set by the host port, which then sends a beat at every clk_h
  edge (interface note, section Pieces and translation).
- One mutant survives the testbench (see ``tb/README.rst``): ``cmd_recent`` of one miss entry,
  which only changes which free miss entry a later miss takes, which the interface leaves to the
  block.
- A top wire in the channels that the LEF leaves open couples to block nets, which the block's
  SPEF and Liberty views do not include (section Hand-off).
- The clock-gating root mux switches between ``clk_core`` and ``scan_clk`` without a glitch
  guard, so ``scan_mode`` must change only while both clocks are low.
