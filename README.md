# Kilwinning-RBT

Kilwinning-RBT is the receive buffer translation block of a dual-port 400G RDMA NIC, one per
port. It takes RDMA write payload from the transport parser as 512-bit beats, checks each write
against a 1,024-entry region table, cuts it at 4 KiB page boundaries, translates each piece
through an ATS-backed translation cache, parks pieces that miss in a 32 KiB staging buffer until
their ATS completion arrives, and sends the pieces to the host fabric as 1024-bit posted writes.
It is one flat level, `rbt`, in SystemVerilog, taken to GDS on ASAP7 at 1.5 GHz with on-block ÷2
and ÷4 clocks.

![routed design](runs/layout.png)

The picture is the routed design at commit `616a592`, with the pins at their places of release
1.0.1, drawn from its DEF without the supply mesh and fill (macros in green: region table
north-west, cache tags and data in the centre, staging east and south, piece lists south).

**Release 1.0.1 (commit `48bf154`) is the signed-off release** and stays buildable from its
commit: SIGNOFF PASS in both modes, also under sign-off's release bars (`runs/17_release.rst`,
`runs/18_handoff.rst`, `doc/release.rst`).

**Release 1.1 is not released yet.** It recovers power and area on the 1.0.1 outline, pins and
macro places: a clock gate in front of every SRAM macro, register clock gates in the RTL, scan
chains ordered behind the clock tree with hold repair by single delay cells, and a Vt swap on
the routed database (`doc/plan.rst`, Clock gating and power). A clean clone of `a76e57f` passed
the whole sign-off (SIGNOFF PASS, 28 checks, every 1.1 goal met) and every hand-off check, but
its pin placer had moved 2,182 of the 2,256 signal pins along their edges, so it is not
released (`runs/26_pins_and_extraction.rst`). Since `fe2229d` every pin has its 1.0.1 layer and
shape, and the floorplan check compares each pin with 1.0.1's; since `514043e` the layout's
timing stages read sign-off's extraction, on which the flow's setup slack agrees with sign-off's
within 0.1 ps. The 1.1 column below comes from the build of `616a592` (final DEF md5
`bd8bf171`): sign-off's slack, power and electrical checks and the project's own checks. The
checks that the RTL alone decides (bench, mutants, coverage, faults) come from the whole run of
`a76e57f`, whose RTL is the same; the drawn checks (DRC, LVS, IR) are given for `a76e57f` and
have not run on the new layout, nor have the whole sign-off, the release bars and the hand-off.

## Targets and measured results

| target | requirement or 1.1 goal | release 1.0.1 | release 1.1 work (`616a592`) | status of 1.1 |
|---|---|---|---|---|
| receive throughput, 4 KiB writes, all hits | ≥ 800 beats per 1,000 cycles; 1.1: ≥ 970 | 970 | 970 (`+test=workload`; whole run of `a76e57f`, same RTL) | met |
| lookup rate, two hit pieces in different banks | ≥ 2,000 pieces per 1,000 cycles | 2,000 | 2,000; lanes 500, sustained 500, random page 2,000 (same run) | met |
| hit latency, worst clk_h phase | ≤ 16 core cycles; 1.1: ≤ 12 | 12 | 12 (`+test=latency`, same run) | met |
| power on the workload, TT (sign-off's `power_mw`) | 1.1: ≤ 116 mW | 203.49 mW | 104.97 mW | met |
| macros' own power (`macro_power_mw` less the fixed 66 mW) | 1.1: ≤ 10 mW | 91.59 mW | 8.66 mW | met |
| standard cells' power (`power_mw` less `macro_power_mw`) | 1.1: ≤ 40 mW | 45.90 mW | 30.31 mW | met |
| cell area | 1.1: ≤ 20,000 um² | 20,805.5 um² | 19,597.7 um² | met |
| hold buffers and delay cells | 1.1: ≤ 10,000 | 20,698 | 5,577 (`make hold-cells`) | met |
| SLVT cells | ≤ 35%; 1.1: no more than 1.0.1's count | 21,917 (16.1% of 136,129) | 5,384 (4.61% of 116,698) | met |
| setup, 666.7 ps, both modes, SS/TT/FF | slack ≥ 0; 1.1: ≥ +8.6 ps at SS | func +13.6 ps at SS | func +10.6 ps at SS, +114.8 TT, +164.0 FF; shift +492.5 at SS | met |
| hold, both modes, every corner | slack ≥ 0; 1.1: ≥ +4.2 ps | +9.2 ps | +25.0 ps at SS, +11.4 at TT; at FF +3.8 func and **-1.0 shift** (`rx_data[429]`, one endpoint) | **open**, listed in `signoff/pending` |
| clk_core insertion | ≤ 380 ps | 278 to 321 ps SS | 318.6 to 378.4 ps SS, macros 329.7 to 357.8 ps (`make check-clocks`) | met, 1.6 ps to spare |
| clk_h, clk_q insertion | ≤ 450 ps | 289 to 308 ps SS | 321.1 to 348.1 and 325.5 to 361.0 ps SS | met |
| skew in a domain and on 2:1 and 4:1 paths | ≤ 60 ps | 43.0 ps | 59.8 ps clk_core, 27.0 clk_h, 35.5 clk_q (SS), 34.5 on crossings | met, 0.2 ps to spare |
| pins | 1.0.1's places (release 1.1) | | every pin at its 1.0.1 layer and shape (floorplan rule `pins_fixed`) | met |
| outline, utilization | 62%, 1.4:1, long edges west and east, die 79,700 to 80,500 um² | 65.4% routed, 80,127 um² | fixed 1.0 outline (239.3 × 334.8 um, 80,127 um²), 63.9% routed | met |
| channel density | ≤ 70% (floorplan rule) | 66.3% | 59.8% | met |
| signals on M1 to M7, M8 and M9 power | | 0 router and antenna violations | 0 router and antenna violations (`make check-route`); sign-off's electrical check passes | met |
| static IR drop | ≤ 2% per rail | 1.49% VDD, 1.64% VSS | not run on this layout; 1.41% VDD, 1.33% VSS on `a76e57f` | not judged |
| DRC, LVS | no class beyond a stock block's | clean on 164 windows, LVS passes | not run on this layout; clean and passing on `a76e57f` | not judged |
| coverage, mutants, faults | 90% lines and branches; 26 of 30, 14 of 20 | 99.3%, 98.6%; 30/30, 19/20 | 99.3%, 98.4%; 30/30, 18/20; faults 13 of 13 (`a76e57f`, same RTL) | met |

The 1.1 figures of `616a592` come from sign-off's slack, power and electrical checks on its final
DEF and from the project's own checks (`runs/26_pins_and_extraction.rst`); sign-off's clocks and
goals checks of that run had not ended when these figures were written. Timing, power and IR
rest on the SRAMs' typical-only views, so those figures are estimates. The planned size stays
corrected as in `doc/plan.rst`: BANKS 4, 22 macros; release 1.1 synthesizes to 95,011 cells
(29,998 registers) and routes to 120,344 instances (116,698 cells, 3,624 taps, 22 macros).

## Closed

- Specification: `doc/plan.rst` (inside, floorplan, clocking, and the clock gating and power
  of release 1.1), `doc/interface.rst`, `doc/constraints.rst`, `doc/integration.rst`,
  `doc/design_review.rst` (review findings and their tests, PR-1 to PR-10 for the power plan),
  `doc/models.rst`.
- RTL of every unit, with a clock gate in front of each SRAM macro whose enable is a superset
  of the chip enable, and a check in each SRAM wrapper that no access meets a closed gate;
  28,068 of 29,998 registers behind 224 register clock gates (`runs/19_register_gates.rst`).
- The locked testbench (twelve runs, six figures unchanged) passes on the 1.1 RTL in sign-off's
  bench check. Thirteen planted faults, one for each kind of macro access, each fail it
  (sign-off's faults check, 13 of 13; `runs/23_gate_faults.rst`).
- The flow to GDS with the fixed 1.0 outline and the pins at their 1.0.1 places, macro gates
  hung on the tree at their macros' targets (`runs/20`), chains ordered behind the tree and
  hold repair by delay cells (`runs/21_chain_order_and_hold.rst`), SLVT clock gates where an
  enable misses the margin, the Vt swap on the routed database (`runs/24_power_recovery.rst`),
  and timing stages that read sign-off's extraction, on which the flow's worst setup path
  agrees with sign-off's within 0.1 ps (`runs/26_pins_and_extraction.rst`).
- Whole sign-off of a clean clone of `a76e57f` (moved pins): SIGNOFF PASS, 28 checks, every 1.1
  goal met, and every hand-off check passing (`runs/26_pins_and_extraction.rst`).
- Own checks on the routed databases of `1f1190e`, `8436a68`, `a76e57f` and `616a592`, all passing: router and antenna counts,
  floorplan and scan rules on the placed and routed designs, clock report at SS, TT and FF,
  equivalence to the RTL, scan shift through every chain, the four-state reset simulation and
  the clock test, hold cells by class.
- Release 1.0.1's hand-off (`make handoff` on its build; `runs/18_handoff.rst`).

## Open

- Release 1.1 is not signed off and not released. The layout with the pins at their 1.0.1
  places (`616a592`) misses hold by 1.0 ps at FF in shift mode on one receive input, and the
  hold goal of +4.2 ps (both listed in `signoff/pending`): the ECO times SS and FF in one
  session and reads the hold of the receive inputs about 11 ps better than sign-off, which
  times each corner alone. Repairing hold at FF in a session of its own is the next step. The
  whole sign-off, the release bars, the hand-off and the release note of 1.1 wait for it.
- clk_core insertion (378.4 of 380 ps) and skew (59.8 of 60 ps) at SS have almost no room on
  the layout with fixed pins; the register gates deepened the tree. The clock pin latencies
  that the top balances against rose by 47.7 ps at SS (`doc/integration.rst`).
- The wrapper checks are the only check that sees a macro gate closed in the first cycle after
  the core reset; no locked bench run reads rows 0, 256, 512 or 768 after a reset
  (`tb/README.rst`).
- Two mutants survive: the `cmd_recent` guard of one miss entry (review finding HR-6), and
  mutant 96 in the formatter's entry-page register behind its new clock gate, which needs a
  relabel with a beat at the formatter's input (`tb/README.rst`; the bench is locked).
- The block's SPEF and Liberty views do not hold the coupling of top wires routed in the
  channels that the LEF leaves open (`doc/integration.rst`, section Hand-off).
- DRC is judged on the windows that sign-off draws, and the kit has no LVS deck.
- CI: CI of `b99055f` passed in 24 min 35 s. The flow now calls OpenROAD's
  extraction six times (about 1.5 min each) and takes about 20 min at six threads against 9,
  so CI is expected over its 30-minute aim; the stages could share the extraction of an
  unchanged layout, which is not done yet.

## Running

The test command is

    make ci

which runs sign-off's function checks (lock, design, bench, mutants, coverage), the flow to the
routed and filled database at full size, and then side by side sign-off's early check on the
placed DEF, its placement, macro, grid, routing and antenna checks and its slack and electrical
checks on the final DEF, and the GDS followed by the router and antenna counts, the floorplan
rules on the placed and routed designs, the clock report at three corners, the count of hold
cells by class, equivalence and the scan shift simulation. `.ci/run`
installs what it needs and calls it.

A new user builds and signs off with

    make                 # GDS and the final DEF under build/flow
    make signoff         # own checks, then the whole sign-off with --record
    make handoff         # hand-off folder build/flow/handoff with its MANIFEST.txt and checks

and `make views`, `make check`, `make hold-cells`, `make worst-paths`, `make image` and `make model` give the rest.
`make signoff` needs the machine to itself: the 1.0.1 release run took 2 h 16 min at four jobs, and the clean-clone run of `a76e57f` 2 h 25 min with up to 31.3 GB in use; the 1.0 run saw up to 29 GB of memory
in use on the machine, and 12 GB of disk for the build folder with its reports. It stops plainly when a file that sign-off
reads is missing after the build or when less than 40 GB are free under `build/`, and prints at
its end the most memory in use on the machine during the run, sampled every 20 s. `make handoff`
compares the hand-off with sign-off's outputs in `build/signoff/rbt`, so it runs after
`make signoff`; with its checks at every corner it took 57 minutes at three jobs
(`runs/18_handoff.rst`). A release adds sign-off's release bars, under which nothing may be open:
`make signoff SIGNOFF_BARS=--release`, after a `make signoff` that recorded the figures, since a
run with the release bars compares its figures with `runs/signoff.csv` and may not write it.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and the synthesis,
layout, simulation and equivalence tools named in `tools/` (see `tools/README.rst` for versions
and which tool runs each step), with OpenROAD, OpenSTA, strace, Verilator, Yosys, KLayout (with
its Python module, for the LEF check of the hand-off) and rumur. The ASAP7
platform is read from `$FLOW_HOME/platforms/asap7`; no kit file is in the repository.
