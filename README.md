# Kilwinning-RBT

Kilwinning-RBT is the receive buffer translation block of a dual-port 400G RDMA NIC, one per
port. It takes RDMA write payload from the transport parser as 512-bit beats, checks each write
against a 1,024-entry region table, cuts it at 4 KiB page boundaries, translates each piece
through an ATS-backed translation cache, parks pieces that miss in a 32 KiB staging buffer until
their ATS completion arrives, and sends the pieces to the host fabric as 1024-bit posted writes.
It is one flat level, `rbt`, in SystemVerilog, taken to GDS on ASAP7 at 1.5 GHz with on-block ÷2
and ÷4 clocks.

![routed design](runs/layout.png)

The picture is the routed design of the RTL of commit `c436f80` (built at `9641406`), with
the pins at their places of release 1.0.1, drawn from its DEF without the supply mesh and fill (macros in green: region table
north-west, cache tags and data in the centre, staging east and south, piece lists south).

**Release 1.0.1 (commit `48bf154`) is the signed-off release** and stays buildable from its
commit: SIGNOFF PASS in both modes, also under sign-off's release bars (`runs/17_release.rst`,
`runs/18_handoff.rst`, `doc/release.rst`).

**Release 1.1 is signed off but not released yet.** It recovers power and area on the 1.0.1
outline, pins and macro places: a clock gate in front of every SRAM macro, register clock gates
in the RTL, scan chains ordered behind the clock tree with hold repair by single delay cells,
and a Vt swap on the routed database (`doc/plan.rst`, Clock gating and power). Its RTL carries
the repair of five defects in the invalidation drain, the order of completions and
invalidations, the cache fill, the count at an h reset and the order of replays (`87dd24b`,
`runs/29_rtl_repair.rst`), and the check in staging that keeps an invalidation's acknowledge
from waiting for host credits or an h reset while no piece has started (`c436f80`,
`runs/30_staging_check.rst`), each with a test in the testbench. The layout was made again by
the flow, with the clock pin's buffer placed at the pin (`9641406`). A clean clone of `9641406`
was built with `make` and passed `make signoff`: SIGNOFF PASS, 29 checks, every 1.1 goal met,
nothing pending, in 7,231 s at four jobs with up to 27.8 GB in use. The 1.1 column below comes
from that run, and `111dc6c` adds its recorded figures to `runs/signoff.csv`. `make -j 3
handoff` in the same clone then passed every hand-off check (manifest of 77 files, 76 built at
`9641406`). The run with sign-off's release bars has not been made yet, so 1.1 is not released; the
candidate for it is `111dc6c`.

## Targets and measured results

| target | requirement or 1.1 goal | release 1.0.1 | release 1.1 (whole run of `9641406`) | status of 1.1 |
|---|---|---|---|---|
| receive throughput, 4 KiB writes, all hits | ≥ 800 beats per 1,000 cycles; 1.1: ≥ 970 | 970 | 970 (`+test=workload`) | met |
| lookup rate, two hit pieces in different banks | ≥ 2,000 pieces per 1,000 cycles | 2,000 | 2,000; lanes 500, sustained 500, random page 2,000 | met |
| hit latency, worst clk_h phase | ≤ 16 core cycles; 1.1: ≤ 12 | 12 | 12 (`+test=latency`) | met |
| power on the workload, TT (sign-off's `power_mw`) | 1.1: ≤ 116 mW | 203.49 mW | 105.33 mW | met |
| macros' own power (`macro_power_mw` less the fixed 66 mW) | 1.1: ≤ 10 mW | 91.59 mW | 8.70 mW | met |
| standard cells' power (`power_mw` less `macro_power_mw`) | 1.1: ≤ 40 mW | 45.90 mW | 30.63 mW | met |
| cell area | 1.1: ≤ 20,000 um² | 20,805.5 um² | 19,820.4 um² | met |
| hold buffers and delay cells | 1.1: ≤ 10,000 | 20,698 | 4,283 (`make hold-cells`) | met |
| SLVT cells | ≤ 35%; 1.1: no more than 1.0.1's count | 21,917 (16.1% of 136,129) | 5,360 (4.57% of 117,310) | met |
| setup, 666.7 ps, both modes, SS/TT/FF | slack ≥ 0; 1.1: ≥ +8.6 ps at SS | func +13.6 ps at SS | func +11.1 ps at SS, +111.2 TT, +164.7 FF; shift +523.2 at SS | met |
| hold, both modes, every corner | slack ≥ 0; 1.1: ≥ +4.2 ps | +9.2 ps | +23.7 ps at SS, +16.2 at TT, +10.5 at FF | met |
| clk_core insertion | ≤ 380 ps | 278 to 321 ps SS | 312.8 to 366.9 ps SS, macros 326.8 to 344.7 ps (`make check-clocks`) | met |
| clk_h, clk_q insertion | ≤ 450 ps | 289 to 308 ps SS | 313.4 to 355.7 and 325.3 to 357.8 ps SS | met |
| skew in a domain and on 2:1 and 4:1 paths | ≤ 60 ps | 43.0 ps | 54.2 ps clk_core, 42.3 clk_h, 32.5 clk_q (SS), 33.8 on crossings | met |
| pins | 1.0.1's places (release 1.1) | | every pin at its 1.0.1 layer and shape (floorplan rule `pins_fixed`) | met |
| outline, utilization | 62%, 1.4:1, long edges west and east, die 79,700 to 80,500 um² | 65.4% routed, 80,127 um² | fixed 1.0 outline (239.3 × 334.8 um, 80,127 um²), 64.2% routed | met |
| channel density | ≤ 70% (floorplan rule) | 66.3% | 60.3% | met |
| signals on M1 to M7, M8 and M9 power | | 0 router and antenna violations | 0 router and antenna violations; sign-off's electrical and routing checks pass | met |
| static IR drop | ≤ 2% per rail | 1.49% VDD, 1.64% VSS | 0.89% VDD, 1.09% VSS | met |
| DRC, LVS | no class beyond a stock block's | clean on 164 windows, LVS passes | clean on sign-off's windows (86,851 stock markers not judged), LVS passes | met |
| coverage, mutants, faults | 90% lines and branches; 26 of 30, 14 of 20 | 99.3%, 98.6%; 30/30, 19/20 | 99.4%, 98.5%; 29/30, 19/20; faults 13 of 13 | met |

The 1.1 figures come from the whole sign-off of a clean clone of `9641406` (SIGNOFF PASS, 29
checks; `runs/30_staging_check.rst`) and the project's own checks in that run; the
counts of hold cells and SLVT cells come from `make hold-cells` and the flow's report of the
same build. Timing, power and IR rest on the SRAMs' typical-only views, so those figures are
estimates. The planned size stays corrected as in `doc/plan.rst`: BANKS 4, 22 macros; release
1.1 synthesizes to 96,838 cells (30,126 registers) and routes to 120,956 instances (117,310
cells, 3,624 taps, 22 macros).

## Closed

- Specification: `doc/plan.rst` (inside, floorplan, clocking, and the clock gating and power
  of release 1.1), `doc/interface.rst`, `doc/constraints.rst`, `doc/integration.rst`,
  `doc/design_review.rst` (review findings and their tests, PR-1 to PR-10 for the power plan),
  `doc/models.rst`.
- RTL of every unit, with a clock gate in front of each SRAM macro whose enable is a superset
  of the chip enable, and a check in each SRAM wrapper that no access meets a closed gate;
  most registers behind register clock gates (28,068 of 29,998 behind 224 gates on the RTL of
  `runs/19_register_gates.rst`; the repair added 19 registers).
- Repair of five RTL defects (`87dd24b`, `runs/29_rtl_repair.rst`): an invalidation's
  acknowledge, and `ats_up` after a q reset, wait for the last beat of every started piece that
  had not passed the invalidation; a completion waits for the invalidations that reached the
  port before it; a fill replaces the way that already holds its page; a piece cancelled as an h
  reset starts is counted once; an entry stays busy until the formatter takes its last replay
  beat. Each has a test in the testbench that fails on the RTL of `36a3398`.
- Staging checks the translated pieces that wait for the formatter against the active
  invalidation (`c436f80`, `runs/30_staging_check.rst`), so an invalidation's acknowledge waits
  neither for host credits nor for the end of an h reset while no piece has started, and a
  started piece holds the acknowledge and `ats_up` until its last beat has left the host port
  register. The last steps of `+test=invalidate` and `+test=reset_h` fail on the RTL of
  `87dd24b` (no acknowledge for 1,026 to 4,883 cycles) and pass on the mend (37 to 43 cycles).
- The testbench (twelve runs, six figures unchanged, locked until the repair) passes on the 1.1
  RTL in sign-off's bench check, with the tests of the repair, two steps that catch mutants
  8 and 96, and the acknowledge timed with no piece started. Thirteen planted faults, one for each kind of macro access, each fail it (sign-off's
  faults check, 13 of 13; `runs/23_gate_faults.rst`).
- The floorplan check's `chain_ends` rule finds the synchronizer first stages by structure, and
  `CLOCK_SKEW_LIMIT` can only lower the clock report's 60 ps; each was seen to fail on a planted
  input (`runs/28_chain_end_and_skew_limit.rst`).
- The flow to GDS with the fixed 1.0 outline and the pins at their 1.0.1 places, macro gates
  hung on the tree at their macros' targets (`runs/20`), chains ordered behind the tree and
  hold repair by delay cells (`runs/21_chain_order_and_hold.rst`), SLVT clock gates where an
  enable misses the margin, the Vt swap on the routed database (`runs/24_power_recovery.rst`),
  and timing stages that read sign-off's extraction, on which the flow's worst setup path
  agrees with sign-off's within 0.1 ps (`runs/26_pins_and_extraction.rst`).
- The ECO, Vt swap and fill stages read the constraints again on the extracted wires, so that
  the port budgets count from the same reference registers as in sign-off (`e60232a`), and the
  functional ECO slows the earliest clk_core leaves a threshold step while the skew at SS is
  over 55 ps (`8d7201c`; `runs/27_hold_budgets_and_skew.rst`).
- Whole sign-off of a clean clone of `9641406` (RTL with the staging check) with the pins at
  their 1.0.1 places: SIGNOFF PASS, 29 checks, every 1.1 goal met, nothing pending, figures
  recorded in `runs/signoff.csv` (`111dc6c`; `runs/30_staging_check.rst`). Clean clones of
  `cc4b76f`, `b4f5eb6` and `a76e57f` passed before it (`runs/29`, `runs/27`, `runs/26`).
- Own checks on the routed databases of `1f1190e`, `8436a68`, `a76e57f`, `616a592`, `8d7201c`, `87dd24b` and `9641406`, all passing: router and antenna counts,
  floorplan and scan rules on the placed and routed designs, clock report at SS, TT and FF,
  equivalence to the RTL, scan shift through every chain, the four-state reset simulation and
  the clock test, hold cells by class.
- Release 1.0.1's hand-off (`make handoff` on its build; `runs/18_handoff.rst`), and the
  hand-off of the clean clone of `9641406`: timing in both modes at SS, TT and FF within 1.0 ps
  of sign-off on 4,062 to 4,146 port checks per mode and corner, black box against flat, LEF
  against DEF (`runs/30_staging_check.rst`).

## Open

- Release 1.1 is signed off but not released: the run with sign-off's release bars on a clean
  clone of `111dc6c` (which compares its figures with `runs/signoff.csv`) has not been made,
  since a whole run takes about 2 h 10 min.
- The clock report extracts with the layout tool's own extractor, not with OpenROAD's, which
  sign-off uses; on the layout of `8d7201c` the two read the latest clk_core register 1.3 ps
  apart at SS. The layout of `9641406` has 13.1 ps of insertion and 5.8 ps of skew to spare.
  The clock pin latencies that the top balances against rose by 38.9 ps at SS against 1.0.1
  (`doc/integration.rst`).
- The layout of `8d7201c` read a static IR drop of 1.96% on VSS at a clock leaf buffer, whose
  cause was not looked for; the layout of `9641406` reads 1.09%.
- The wrapper checks are the only check that sees a macro gate closed in the first cycle after
  the core reset; no bench run reads rows 0, 256, 512 or 768 after a reset, and the step that
  would has not been added (`tb/README.rst`).
- Two mutants survive the draw of the RTL of `c436f80`: the `cmd_recent` guard of one miss
  entry (review finding HR-6), which only changes which free miss entry a later miss takes, and
  bit 29 of an event counter held at 0, which only 2^29 events would show and no bench run can
  reach (`tb/README.rst`).
- The block's SPEF and Liberty views do not hold the coupling of top wires routed in the
  channels that the LEF leaves open (`doc/integration.rst`, section Hand-off).
- DRC is judged on the windows that sign-off draws, and the kit has no LVS deck.
- CI is over its 30-minute aim: CI of `d4bf75a` (layout of `616a592`) passed in 41 min. The flow calls OpenROAD's
  extraction six times (about 1 min each) and took 24 min with synthesis in the clean clone of
  `8d7201c`; the stages could share the extraction of an unchanged layout, which is not done.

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
`make signoff` needs the machine to itself: the 1.0.1 release run took 2 h 16 min at four jobs, the clean-clone run of `a76e57f` 2 h 25 min with up to 31.3 GB in use, that of `b4f5eb6` 2 h 19 min with up to 30.1 GB, that of `cc4b76f` 2 h 7 min with up to 28.2 GB, and that of `9641406` 2 h 1 min with up to 27.8 GB; the 1.0 run saw up to 29 GB of memory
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
