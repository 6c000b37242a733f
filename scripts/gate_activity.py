#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_SEQ_RVT_TT_220101.v"]
GATE_LINE = re.compile(r"^GATE (\S+) (\d+) (\d+)$")


class ActivityError(Exception):
    pass


def build(out, jobs):
    design = json.load(open(os.path.join(ROOT, "design.json")))
    bench = design["bench"]
    platform = os.environ.get("PLATFORM_DIR",
                              os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    models = [os.path.join(platform, "verilog/stdcell", name) for name in KIT_MODELS]
    macros = sorted(os.path.join("tb/macros", name) for name in os.listdir(os.path.join(ROOT, "tb/macros")))
    for path in models:
        if not os.path.isfile(path):
            raise ActivityError(f"missing cell model {path}")
    command = ["verilator", "--binary", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
               "-Wno-ZERODLY", "-Wno-SPECIFYIGN", "-DFUNCTIONAL", "-DUNIT_DELAY=",
               "--x-initial", "unique", "--x-assign", "unique", "-j", str(jobs),
               "--output-groups", str(2 * jobs), "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1",
               "--top-module", bench["top"], "--Mdir", os.path.join(out, "obj"), "-o", "bench",
               "-Itests/cases", "-Itb", "-Irtl"]
    command += models + macros + design["files"] + bench["files"] + ["scripts/gate_probe.sv"]
    log = os.path.join(out, "build.log")
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise ActivityError(f"the bench did not build, see {log}")
    return os.path.join(out, "obj", "bench")


def run(binary, out, plusargs):
    log = os.path.join(out, "run.log")
    with open(log, "w") as handle:
        result = subprocess.run([binary] + plusargs, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                timeout=600)
    lines = open(log).read().splitlines()
    if result.returncode != 0:
        raise ActivityError(f"the run exited with {result.returncode}, see {log}")
    if any("BENCH FAIL" in line for line in lines) or "BENCH PASS" not in lines:
        raise ActivityError(f"the run did not pass, see {log}")
    gates = {}
    for line in lines:
        if line.startswith("GATE"):
            match = GATE_LINE.match(line)
            if not match:
                raise ActivityError(f"unparsed probe line: {line}")
            name = match.group(1)
            name = re.sub(r"^[^.]+\.dut\.", "", name)
            name = re.sub(r"\.u_probe$", "", name)
            gates[name] = (int(match.group(2)), int(match.group(3)))
    if not gates:
        raise ActivityError("no probe line in the run")
    for name, (_, edges) in gates.items():
        if edges == 0:
            raise ActivityError(f"gate {name} saw no clock edge")
    return gates


def registers_behind(netlist):
    command = [sys.executable, os.path.join(ROOT, "scripts/gated_registers.py"), netlist, "--gates"]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        raise ActivityError(f"gated_registers.py failed: {result.stderr.strip()}")
    counts = {}
    for line in result.stdout.splitlines():
        if line.startswith("gate "):
            _, name, count = line.split()
            counts[re.sub(r"\.u_icg$", "", name)] = int(count)
    return counts


def group_of(name):
    return re.sub(r"\[\d+\]", "[*]", name)


def main():
    parser = argparse.ArgumentParser(description="Share of the clock edges of a testbench run at which each clock gate is open.")
    parser.add_argument("--out", default="build/gate_activity")
    parser.add_argument("--plusargs", default="+test=workload +period_ns=0.6667")
    parser.add_argument("--netlist", help="synthesized netlist, for the registers behind each gate")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--reuse", action="store_true", help="run the bench already built in --out")
    args = parser.parse_args()
    out = os.path.abspath(os.path.join(ROOT, args.out))
    os.makedirs(out, exist_ok=True)

    try:
        binary = os.path.join(out, "obj", "bench")
        if not args.reuse or not os.path.isfile(binary):
            binary = build(out, args.jobs)
        gates = run(binary, out, args.plusargs.split())
        registers = registers_behind(args.netlist) if args.netlist else {}
        missing = sorted(set(registers) - set(gates))
        if missing:
            raise ActivityError(f"gates of the netlist without a probe: {', '.join(missing[:5])}")
    except (ActivityError, OSError, subprocess.TimeoutExpired) as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1

    groups = collections.defaultdict(lambda: [0, 0, 0, 0])
    for name, (open_edges, edges) in gates.items():
        group = groups[group_of(name)]
        group[0] += 1
        group[1] += registers.get(name, 0)
        group[2] += open_edges
        group[3] += edges

    print(f"run {args.plusargs}")
    print(f"{'gate group':<58} {'gates':>5} {'registers':>9} {'open %':>7}")
    for name, (count, behind, open_edges, edges) in sorted(groups.items()):
        print(f"{name:<58} {count:5d} {behind:9d} {100.0 * open_edges / edges:7.2f}")
    if registers:
        weighted = sum(registers.get(name, 0) * open_edges / edges for name, (open_edges, edges) in gates.items())
        total = sum(registers.values())
        print(f"registers behind gates {total}, clocked per edge on average {weighted:.0f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
