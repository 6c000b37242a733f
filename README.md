# Kilwinning-RBT

Kilwinning-RBT is the receive buffer translation block of a dual-port 400G RDMA NIC, one per
port. It takes RDMA write payload from the transport parser as 512-bit beats, checks each write
against a 1,024-entry region table, cuts it at 4 KiB page boundaries, translates each piece
through an ATS-backed translation cache, parks pieces that miss in a 32 KiB staging buffer until
their ATS completion arrives, and sends the pieces to the host fabric as 1024-bit posted writes.
It is one flat level, `rbt`, in SystemVerilog, taken towards GDS on ASAP7 at 1.5 GHz with on-block
÷2 and ÷4 clocks.

![placed design](runs/placed.png)

The picture is the placed design of the flow run of 11:11 on commit `7ea5056`'s RTL, drawn from
the DEF (macros in green: region table, cache tags and data, staging, piece lists).

**This design is not signed off.** The function, the early constraint check and the floorplan
rules pass; the layout stops at the clock-tree trial, with setup and hold not yet met, and no
routing, GDS or whole sign-off run exists yet.

## Targets and measured results

Figures come from commit `683fb17` (bench, coverage, mutants) and from the CI trial of the flow on
commit `683fb17` (a clean clone running `.ci/run`, all eight steps passing in 11 minutes). Slacks rest on estimated wires and on
typical-only SRAM views derated by 10%, so they are estimates.

| target | requirement | measured | status |
|---|---|---|---|
| receive throughput, 4 KiB writes, all hits | ≥ 800 beats per 1,000 cycles | 970 (`+test=workload`) | met |
| lookup rate, two hit pieces in different banks | 2,000 pieces per 1,000 cycles | 2,000 over a 13-cycle window | met, short window |
| hit latency, worst clk_h phase | ≤ 16 core cycles | 12 (`+test=latency`) | met |
| size | about 85,000 instances, 30 macros, BANKS 4 to 8 | BANKS 4, 22 macros; 94,149 cells synthesized (28,251 registers); 110,912 instances after the clock-tree trial (106,681 cells, 4,209 taps, 22 macros) | planned size corrected, see doc/plan.rst |
| clk_core insertion | ≤ 380 ps | 299 to 342 ps (SS, clock-tree trial) | met at SS, other corners not run |
| clk_h, clk_q insertion | ≤ 450 ps | 305 to 326 ps, 299 to 317 ps | met at SS |
| skew in a domain and on 2:1 and 4:1 paths | ≤ 60 ps | 44 ps core, 21 h, 18 q, 25 ps crossings | met at SS |
| setup at SS, 666.7 ps | slack ≥ 0 | -383 ps after the clock-tree trial | open |
| hold | slack ≥ 0 | -60 ps, not repaired yet | open |
| SLVT share | ≤ 35% | 23.7% | met |
| utilization, outline | 62%, 1.4:1, long edges west and east | sized at 62%, 63.7% after the tree; die 237.2 × 330.5 um | met |
| coverage | 90% lines and branches | 99.3% lines, 98.4% branches | met |
| mutants | 26 of 30, 14 of 20 control | 22 of 30, 16 of 20 | open |
| IR drop, DRC, LVS, routing, power | see requirements | not run | open |

## Closed

- Specification: `doc/plan.rst` (inside), `doc/interface.rst` (ports and registers),
  `doc/design_review.rst` (review findings and their tests), `doc/models.rst` (model findings).
- RTL of every unit, unit benches in `tests/unit/`, top-level testbench in `tb/` with twelve
  runs that all pass in the sign-off bench check.
- Murphi models of the ATS messages and the translation pipeline (`make model`, about six
  minutes, outside CI). Their four findings are fixed in the RTL and covered by bench cases.
- Constraints by mode (`constraints/func.sdc`, `constraints/shift.sdc`); the early constraint
  check passes on the placed design.
- Flow through floorplan, scan swap and stitching (16 chains), power grid, placement and a
  clock-tree trial; the floorplan and scan rules pass (`make check-floorplan`).
- Equivalence of the placed netlist to the RTL (`make equiv`), scan shift through every chain
  (`make scan-sim`) and forwarded clock alignment (`make clock-sim`).

## Open

- Setup and hold closure, routing, GDS, hand-off views and a whole `signoff run` in both modes.
- Mutants: 22 of 30 in the main draw; the survivors are listed in `signoff/pending`.
- The four-state reset simulation (`make reset-sim`) fails: `host_sop` and `host_eop` have no
  reset and stay unknown until the first host beat.
- `signoff/pending` lists every open sign-off item with its figure.

## Running

The test command is

    make ci

which runs the sign-off function checks (lock, design, bench, mutants), the flow through the
clock-tree trial at full size, the early constraint check on the placed design, the placement,
macro and grid checks, the floorplan and clock checks, a gate on negative slack that
`signoff/pending` does not list, and the equivalence check. `.ci/run` installs what it needs and
calls it. Other targets: `make synth floorplan place cts`, `make check`, `make image`,
`make model`, `make equiv scan-sim reset-sim clock-sim`.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and the synthesis,
layout, simulation and equivalence tools named in `tools/` (see `tools/README.rst` for versions
and which tool runs each step), with OpenROAD, Verilator, Yosys, KLayout and rumur. The ASAP7
platform is read from `$FLOW_HOME/platforms/asap7`; no kit file is in the repository.
