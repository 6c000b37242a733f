# Kilwinning-RBT

Kilwinning-RBT is the receive buffer translation block of a dual-port 400G RDMA NIC, one per
port. It takes RDMA write payload from the transport parser as 512-bit beats, checks each write
against a 1,024-entry region table, cuts it at 4 KiB page boundaries, translates each piece
through an ATS-backed translation cache, parks pieces that miss in a 32 KiB staging buffer until
their ATS completion arrives, and sends the pieces to the host fabric as 1024-bit posted writes.
It is one flat level, `rbt`, in SystemVerilog, taken to GDS on ASAP7 at 1.5 GHz with on-block ÷2
and ÷4 clocks.

![routed design](runs/layout.png)

The picture is the routed design of release 1.0 (commit `39d5a45`), whose final DEF release 1.0.1
rebuilds byte for byte, drawn from its DEF without the supply mesh and fill (macros in green:
region table north-west, cache tags and data in the centre, staging east and south, piece lists
south).

**Release 1.0.1, SIGNOFF PASS.** From a clean clone of commit `48bf154`, `make` and then
`make signoff` ran the project's own checks on the routed database (all passed) and the whole
`signoff run signoff/rbt.toml --record` in both modes, which ended SIGNOFF PASS (28 checks passed; frozen, antenna, rebuilt, levels and faults not
applicable).
`make handoff` then gathered the hand-off folder and passed its checks: LEF against DEF, the
black box against the flat design in both modes at SS, TT and FF, and the hand-off constraints
timed in a plain timer that reads only the hand-off folder, against sign-off's port figures. The
figures below come from that run (`runs/17_release.rst`, `runs/signoff.csv`). Timing, power and
IR rest on the SRAMs' typical-only views, so those figures are estimates. The release note is
`doc/release.rst`; release 1.0 stays buildable from commit `39d5a45`. The same build later passed
sign-off under its release bars as well (`make signoff SIGNOFF_BARS=--release`, SIGNOFF PASS,
29 passed, every figure as recorded; `runs/18_handoff.rst`).

## Targets and measured results

Every figure comes from the release run of commit `48bf154` (`runs/17_release.rst`) unless the
row names another run.

| target | requirement | measured | status |
|---|---|---|---|
| receive throughput, 4 KiB writes, all hits | ≥ 800 beats per 1,000 cycles | 970 (`+test=workload`) | met |
| lookup rate, two hit pieces in different banks | ≥ 2,000 pieces per 1,000 cycles | 2,000 at the ports over the 11 cycles in which the condition holds; the lanes take both pieces of a page-crossing write in a cycle (unit bench, 2.000 a cycle over 1,000 cycles); under one-piece hit writes the host port sends a beat at every clk_h edge (`lane_host_beats_per_kcycle` 500), so the host port and not the lanes sets their rate | met |
| hit latency, worst clk_h phase | ≤ 16 core cycles | 12 (`+test=latency`) | met |
| size | about 85,000 instances, 30 macros, BANKS 4 to 8 | BANKS 4, 22 macros; 98,619 cells synthesized (29,998 registers); 139,775 instances routed (136,129 cells, 3,624 taps, 22 macros) | planned size corrected, see `doc/plan.rst` |
| setup, 666.7 ps, both modes, SS/TT/FF | slack ≥ 0 | func +13.6 ps at SS, +116.2 at TT, +161.6 at FF; shift +503.6 ps at SS | met |
| hold, both modes, every corner | slack ≥ 0 | +27.5 ps at SS, +16.4 at TT, +9.2 at FF | met |
| clk_core insertion | ≤ 380 ps | 278 to 321 ps SS, 215 to 253 TT, 177 to 218 FF (`make check-clocks`) | met |
| clk_h, clk_q insertion | ≤ 450 ps | 289 to 307 ps and 282 to 308 ps at SS | met |
| skew in a domain and on 2:1 and 4:1 paths | ≤ 60 ps | 43.0 ps clk_core, 17.3 clk_h, 26.1 clk_q, 24.8 on crossings (SS, the worst corner) | met |
| SLVT share | ≤ 35% | 16.1% | met |
| outline, utilization | 62%, 1.4:1, long edges west and east, die 79,700 to 80,500 um² | sized at 62%, 65.4% routed; die 239.3 × 334.8 um, 80,127 um² | met |
| channel density | ≤ 70% (floorplan rule) | 66.3% in the densest macro channel of the routed design | met |
| static IR drop | ≤ 2% per rail | 1.49% VDD, 1.64% VSS (203.5 mW on the workload) | met |
| signals on M1 to M7, M8 and M9 power | | 0 router violations, 0 antenna violations, signal wires on M2 to M7 | met |
| DRC, LVS | no class beyond a stock block's | DRC clean on the 164 windows that sign-off drew (81,585 markers in 13 rules that stock blocks also break are not judged); LVS passes (metal traced to the cells' pins, the kit has no LVS deck) | met |
| coverage | 90% lines and branches | 99.3% lines, 98.6% branches | met |
| mutants | 26 of 30, 14 of 20 control | 30 of 30 (2 more proved equivalent), 19 of 20 | met |

## Closed

- Specification: `doc/plan.rst` (inside, floorplan and clocking), `doc/interface.rst` (ports,
  registers, resets, `ats_up`, credits and pin order), `doc/constraints.rst` (constraints by
  mode and every timing exception with its reason), `doc/integration.rst` (for the chip top),
  `doc/design_review.rst` (review findings and their tests), `doc/models.rst` (model findings).
- RTL of every unit; unit benches in `tests/unit/`; the top-level testbench in `tb/` with twelve
  runs, its case data in `tests/cases/`, passing in sign-off's bench check and on the synthesized
  and routed netlists.
- Murphi models of the ATS messages and the translation pipeline (`make model`, about twelve
  minutes at three threads, outside CI).
- The flow to GDS: synthesis, floorplan, macros, pins, scan swap and 16 stitched chains, power
  grid, placement, clock tree, repair, shift-mode hold, global and detailed routing, two ECO
  stages on the routed database, fill, final DEF and GDS (`make`, about five minutes at six
  threads). A clean clone rebuilds the final DEF byte for byte.
- Own checks on the routed database: floorplan and scan rules (`make check-floorplan-routed`),
  clock report at SS, TT and FF (`make check-clocks`), router and antenna counts
  (`make check-route`), equivalence to the RTL (`make equiv`), scan shift through every chain
  (`make scan-sim`), the four-state reset simulation (`make reset-sim`) and the clock test on the
  RTL and the routed netlist (`make clock-sim`). Worst paths by cause: `make worst-paths`.
- Hand-off (`make handoff`): routed database, DEF, GDS, LEF, netlist, Liberty for each mode and
  corner, SPEF (sign-off's extraction), an SDC for each mode and corner that reads without the
  sign-off helper, the Liberty copies that the top's timer needs, pin order, clock pin latencies
  and the integration note, with a manifest that names the clean commit that built each file,
  the Liberty copies included. Its checks: LEF obstructions and pins against every DEF shape per
  layer, the black box against the flat design in both modes at SS, TT and FF with the reset pins
  and the forwarded clocks (worst 1.0 ps, tolerances 5, 5 and 2 ps), and a plain timer that may
  read only the hand-off folder, in both modes at SS, TT and FF, whose port slacks agree with
  sign-off's of the same corner for the same paths within 0.01 ps (tolerance 1 ps). These
  figures come from `make handoff` of commit `936b1ae` on the build of release 1.0.1
  (`runs/18_handoff.rst`); the views it wrote are the release's, byte for byte.
- Lookup lanes: the plan and the interface note say what the RTL does, and `+test=lanes` (also
  the last step of `+test=latency`) shows that the host port, not the lanes, sets the rate of
  one-piece writes (`doc/plan.rst`, Throughput; review finding HR-4).

## Open

- `signoff/pending` is empty.
- One mutant survives: the `cmd_recent` guard of one miss entry, which moves that entry's free
  by a cycle and shows only in the entry that a later miss takes. The specification leaves that
  choice to the block, so no test can require one entry (`tb/README.rst`, review finding HR-6).
- CI runs at its 30-minute aim, not under it with a margin: clean-clone trials of `.ci/run` took
  29 min 58 s (`runs/17_release.rst`) and 31 min 1 s (`runs/18_handoff.rst`), all eleven steps
  passing, and the CI of the landing of commit `b0ea9f1` passed in 1,741 s. The flow and then
  sign-off's slack and electrical checks (1,491 and 1,531 s, two timing sessions at a time)
  set the time; the other steps run beside them.
- The block's SPEF and Liberty views do not hold the coupling of top wires routed in the
  channels that the LEF leaves open (`doc/integration.rst`, section Hand-off).
- DRC is judged on the windows that sign-off draws, and the kit has no LVS deck.

## Running

The test command is

    make ci

which runs sign-off's function checks (lock, design, bench, mutants, coverage), the flow to the
routed and filled database at full size, and then side by side sign-off's early check on the
placed DEF, its placement, macro, grid, routing and antenna checks and its slack and electrical
checks on the final DEF, and the GDS followed by the router and antenna counts, the floorplan
rules on the placed and routed designs, the clock report at three corners, equivalence and the
scan shift simulation. `.ci/run`
installs what it needs and calls it.

A new user builds and signs off with

    make                 # GDS and the final DEF under build/flow
    make signoff         # own checks, then the whole sign-off with --record
    make handoff         # hand-off folder build/flow/handoff with its MANIFEST.txt and checks

and `make views`, `make check`, `make worst-paths`, `make image` and `make model` give the rest.
`make signoff` needs the machine to itself: the 1.0.1 release run took 2 h 16 min at four jobs; the 1.0 run saw up to 29 GB of memory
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
