#!/usr/bin/env python3
import argparse
import collections
import re
import sys

# CELL CLASSES of the ASAP7 library
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}
REGISTER_CELL = re.compile(r"^(DFF|SDF|DHL|DLL)")
GATE_CELL = re.compile(r"^ICG")
BUFFER_CELL = re.compile(r"^(BUF|HB\d)")
INVERTER_CELL = re.compile(r"^INV")
MACRO_CELL = re.compile(r"^fakeram")

PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
INSTANCE = re.compile(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", re.S)


class NetlistError(Exception):
    pass


def clean_name(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"^\s*module\s+(\w+)", text, flags=re.M)
    if len(modules) != 1:
        raise NetlistError(f"expected one flat module, found {len(modules)}")
    body = text[text.index("module"):]
    ports = set()
    instances = {}
    aliases = {}
    header_done = False
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        if not header_done:
            if not statement.startswith("module"):
                raise NetlistError(f"no module header: {statement[:80]}")
            header_done = True
            continue
        keyword = statement.split()[0]
        if keyword in ("input", "inout"):
            for name in re.sub(r"\[[^]]*\]", " ", statement[len(keyword):]).split(","):
                ports.add(clean_name(name))
            continue
        if keyword in ("output", "wire", "reg", "supply0", "supply1"):
            continue
        if keyword == "endmodule":
            continue
        if keyword == "assign":
            match = re.match(r"^assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*(\S+(?:\s*\[\d+\])?)$", statement)
            if not match:
                raise NetlistError(f"unparsed assignment: {statement[:80]}")
            aliases[clean_name(match.group(1))] = clean_name(match.group(2))
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise NetlistError(f"unparsed statement: {statement[:80]}")
        cell, name, connections = match.group(1), clean_name(match.group(2)), match.group(3)
        pins = {}
        for pin, net in PIN.findall(connections):
            pins[pin] = clean_name(net)
        leftover = PIN.sub("", connections).replace(",", "").strip()
        if leftover and "{" not in connections:
            raise NetlistError(f"unparsed connection of {name}: {leftover[:60]}")
        instances[name] = (cell, pins)
    return ports, instances, aliases


def build_drivers(instances):
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net and not net.startswith("{"):
                if net in drivers:
                    raise NetlistError(f"net {net} has two drivers: {drivers[net][0]} and {name}")
                drivers[net] = (name, cell, pin)
    return drivers


def trace_clock(net, ports, instances, aliases, drivers, root_pattern, test_enable, domain_enable):
    """Follow a clock net back to the first clock gate, the root or a port."""
    inverted = False
    for _ in range(200):
        while net in aliases:
            net = aliases[net]
        if net in ports:
            return ("port", net, inverted)
        if net not in drivers:
            raise NetlistError(f"clock net {net} has no driver")
        name, cell, _pin = drivers[net]
        if root_pattern.fullmatch(name):
            return ("root", name, inverted)
        if GATE_CELL.match(cell):
            enable = instances[name][1].get("SE", "")
            if enable == test_enable:
                return ("gate", name, inverted)
            if enable == domain_enable:
                return ("domain", name, inverted)
            raise NetlistError(f"clock gate {name} has its test enable on {enable or 'nothing'}")
        pins = instances[name][1]
        if BUFFER_CELL.match(cell) or INVERTER_CELL.match(cell):
            inputs = [value for pin, value in pins.items() if pin not in OUTPUT_PINS]
            if len(inputs) != 1:
                raise NetlistError(f"clock buffer {name} has {len(inputs)} inputs")
            inverted ^= bool(INVERTER_CELL.match(cell))
            net = inputs[0]
            continue
        raise NetlistError(f"clock net {net} is driven by {name} ({cell}), which is not a buffer, gate or the root")
    raise NetlistError(f"clock trace from {net} does not end")


def unit_of(name):
    return name.split(".")[0]


def main():
    parser = argparse.ArgumentParser(description="Registers of a flat netlist whose clock passes a register clock gate.")
    parser.add_argument("netlist")
    parser.add_argument("--root", default=r"u_clock_gen\.u_root_mux\..*",
                        help="instance pattern of the clock root mux")
    parser.add_argument("--test-enable", default="scan_en", help="net on the SE pin of register and macro gates")
    parser.add_argument("--domain-enable", default="scan_mode", help="net on the SE pin of the divided-clock gates")
    parser.add_argument("--gates", action="store_true", help="list every register gate with its registers")
    parser.add_argument("--list", metavar="FILE", help="write each register with the gate that clocks it")
    args = parser.parse_args()

    try:
        ports, instances, aliases = read_netlist(args.netlist)
        drivers = build_drivers(instances)
        root_pattern = re.compile(args.root)
        registers = 0
        gated = 0
        macros = 0
        gated_macros = 0
        by_unit = collections.defaultdict(lambda: [0, 0])
        by_gate = collections.Counter()
        domains = collections.Counter()
        listing = []
        for name, (cell, pins) in sorted(instances.items()):
            is_register = bool(REGISTER_CELL.match(cell))
            is_macro = bool(MACRO_CELL.match(cell))
            if not is_register and not is_macro:
                continue
            clock = pins.get("CLK") if is_register else pins.get("clk")
            if not clock:
                raise NetlistError(f"{name} ({cell}) has no clock connection")
            kind, source, inverted = trace_clock(clock, ports, instances, aliases, drivers, root_pattern,
                                                 args.test_enable, args.domain_enable)
            if inverted:
                raise NetlistError(f"{name} is clocked through an odd number of inverters")
            if is_macro:
                macros += 1
                gated_macros += kind == "gate"
                continue
            registers += 1
            by_unit[unit_of(name)][0] += 1
            if kind == "gate":
                gated += 1
                by_unit[unit_of(name)][1] += 1
                by_gate[source] += 1
            elif kind == "domain":
                domains[source] += 1
            listing.append(f"{name}\t{kind}\t{source}")
    except (NetlistError, OSError) as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1

    if registers == 0:
        print("FAIL no registers found", file=sys.stderr)
        return 1
    register_gates = sum(1 for name, (cell, pins) in instances.items()
                         if GATE_CELL.match(cell) and pins.get("SE") == args.test_enable)

    print(f"registers              {registers}")
    print(f"registers_gated        {gated}")
    print(f"registers_gated_pct    {100.0 * gated / registers:.1f}")
    print(f"register_gates         {len(by_gate)}")
    print(f"gates_on_test_enable   {register_gates}")
    print(f"macros_gated           {gated_macros} of {macros}")
    for source, count in sorted(domains.items()):
        print(f"domain {source:<30} {count}")
    for unit, (total, behind) in sorted(by_unit.items()):
        print(f"unit {unit:<20} {behind:6d} of {total:6d}")
    if args.gates:
        for source, count in sorted(by_gate.items()):
            print(f"gate {source:<60} {count}")
    if args.list:
        with open(args.list, "w") as handle:
            handle.write("\n".join(listing) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
