#!/usr/bin/env python3
"""Sign-off's instance power report summed by group of cells."""
import argparse
import re
import sys

GROUPS = [
    ("macros", lambda inst, cell: cell.startswith("fakeram")),
    ("registers", lambda inst, cell: re.match(r"(SDF|DFF|ASYNC_DFF)", cell)),
    ("clock gates", lambda inst, cell: cell.startswith("ICG")),
    ("clock-tree buffers", lambda inst, cell: re.match(r"(clkbuf|clkload|macro_clock)", inst)),
    ("hold buffers and delay cells", lambda inst, cell: re.match(r"HB\d", cell) or inst.startswith("hold")),
    ("other buffers and inverters", lambda inst, cell: re.match(r"(BUF|INV)", cell)),
    ("fill, taps and decap", lambda inst, cell: re.match(r"(FILLER|TAPCELL|DECAP)", cell)),
    ("logic", lambda inst, cell: True),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    args = parser.parse_args()

    totals = {name: [0, 0.0, 0.0, 0.0, 0.0] for name, _ in GROUPS}
    with open(args.instances) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"FAIL power_groups: unexpected header {header}")
        rows = 0
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"FAIL power_groups: line {number} has {len(fields)} fields")
            inst, cell = fields[0], fields[1]
            values = [float(value) for value in fields[2:]]
            for name, test in GROUPS:
                if test(inst, cell):
                    entry = totals[name]
                    entry[0] += 1
                    for index in range(4):
                        entry[index + 1] += values[index]
                    break
            rows += 1
    if rows == 0:
        sys.exit("FAIL power_groups: no instance in the report")

    print(f"{'group':32} {'cells':>8} {'internal':>9} {'switching':>9} {'leakage':>9} {'total mW':>9}")
    for name, _ in GROUPS:
        count, internal, switching, leakage, total = totals[name]
        print(f"{name:32} {count:8d} {internal * 1e3:9.2f} {switching * 1e3:9.2f} {leakage * 1e3:9.2f} {total * 1e3:9.2f}")
    cells = sum(totals[name][4] for name, _ in GROUPS if name != "macros")
    count = sum(totals[name][0] for name, _ in GROUPS if name not in ("macros", "fill, taps and decap"))
    print(f"{'standard cells, fill aside':32} {count:8d} {'':9} {'':9} {'':9} {cells * 1e3:9.2f}")


if __name__ == "__main__":
    main()
