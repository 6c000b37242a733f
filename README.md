# Kilwinning-RBT

Kilwinning-RBT is the receive buffer translation block of a dual-port 400G RDMA NIC, one per
port. It takes RDMA write payload from the transport parser as 512-bit beats, checks each write
against a 1,024-entry region table, cuts it at 4 KiB page boundaries, translates each piece
through an ATS-backed translation cache, parks pieces that miss in a 32 KiB staging buffer until
their ATS completion arrives, and sends the pieces to the host fabric as 1024-bit posted writes.
It is one flat level, `rbt`, in SystemVerilog, taken to GDS on ASAP7 at 1.5 GHz with on-block ÷2
and ÷4 clocks.

![routed design](runs/layout.png)

The picture is the routed design of release 1.0 (commit `39d5a45`), drawn from its DEF without the
supply mesh and fill (macros in green: region table north-west, cache tags and data in the
centre, staging east and south, piece lists south).

**Release 1.0, SIGNOFF PASS.** From a clean clone of commit `39d5a45`, `make` and then
`make signoff` ran the project's own checks on the routed database (all passed) and the whole
`signoff run signoff/rbt.toml --record` in both modes, which ended SIGNOFF PASS (28 checks passed; frozen, antenna, rebuilt, levels and faults not applicable). `make handoff`
then gathered the hand-off views and passed its LEF and black-box checks. The figures below come
from that run (`runs/16_release.rst`, `runs/signoff.csv`). Timing, power and IR rest on the SRAMs'
typical-only views, so those figures are estimates. The release note is `doc/release.rst`.

## Targets and measured results

Every figure comes from the release run of commit `39d5a45` (`runs/16_release.rst`) unless the
row names another run.

| target | requirement | measured | status |
|---|---|---|---|
| receive throughput, 4 KiB writes, all hits | ≥ 800 beats per 1,000 cycles | 970 (`+test=workload`) | met |
| lookup rate, two hit pieces in different banks | ≥ 2,000 pieces per 1,000 cycles | 2,000 at the ports over the 11 cycles in which the condition holds; the unit bench's lanes give 2.000 a cycle for page-crossing pairs over 1,000 cycles, but 1.001 for successive one-piece writes | met at the ports; lanes open for successive writes |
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
- Hand-off (`make handoff`): routed database, DEF, GDS, LEF, netlist, Liberty and SPEF per corner,
  SDC of both modes, pin order, clock pin latencies and the integration note, with a manifest.

## Open

- `signoff/pending` is empty.
- The translation lanes take two pieces a cycle from one page-crossing write, but only one a
  cycle from successive one-piece writes, because admission takes one write a cycle
  (`tb/README.rst`, review finding CR-6). The plan lets the two pieces come from successive
  writes; the RTL was not changed for it.
- One mutant survives: the `cmd_recent` guard of one miss entry, which moves that entry's free
  by a cycle and shows only in the entry that a later miss takes (`tb/README.rst`).
- CI at full size has not been timed whole since its routed checks were split. A clean-clone
  trial of `39d5a45` passed all ten steps in 40 minutes, 35 of them in one sign-off run of the
  routed checks (`runs/16_release.rst`). As the two `signoff run --only` runs of `ci.mk`, side
  by side on the final DEF of `build/flow`, the slack and electrical checks took 1,398 s and the
  placement, macro, grid, routing and antenna checks 870 s, which with the flow's 317 s would
  bring CI to about 29 minutes.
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
    make handoff         # hand-off folder build/flow/handoff with its MANIFEST.txt

and `make views`, `make check`, `make worst-paths`, `make image` and `make model` give the rest.
`make signoff` needs the machine to itself: the release run took 2 h 13 min at four jobs, up to 29 GB of memory
in use on the machine, and 12 GB of disk for the build folder with its reports. It stops plainly when a file that sign-off
reads is missing after the build or when less than 40 GB are free under `build/`.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and the synthesis,
layout, simulation and equivalence tools named in `tools/` (see `tools/README.rst` for versions
and which tool runs each step), with OpenROAD, Verilator, Yosys, KLayout and rumur. The ASAP7
platform is read from `$FLOW_HOME/platforms/asap7`; no kit file is in the repository.
