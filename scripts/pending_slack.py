#!/usr/bin/env python3
"""Fail when a stage report shows negative slack that signoff/pending does not list."""
import re
import sys


def read_figures(path):
    figures = {}
    with open(path) as report:
        for line in report:
            parts = line.split()
            if len(parts) == 2:
                figures[parts[0]] = parts[1]
    return figures


def pending_keys(path):
    keys = []
    with open(path) as rows:
        for line in rows:
            line = line.strip()
            if line and not line.startswith("#"):
                keys.append(line.split()[0])
    return keys


def main():
    if len(sys.argv) != 3:
        print("usage: pending_slack.py STAGE_REPORT PENDING")
        return 2
    report, pending = sys.argv[1], sys.argv[2]
    figures = read_figures(report)
    keys = pending_keys(pending)
    failed = 0
    checked = 0
    for kind in ("setup", "hold"):
        name = f"{kind}_wns_ps"
        if name not in figures:
            print(f"FAIL {name} missing from {report}")
            failed += 1
            continue
        try:
            wns = float(figures[name])
        except ValueError:
            print(f"FAIL {name} unreadable: {figures[name]}")
            failed += 1
            continue
        checked += 1
        key = f"flow_{kind}_slack"
        if wns >= 0:
            print(f"PASS {key} {wns:.1f} ps")
            if key in keys:
                print(f"FAIL {key} is listed in {pending} but nothing fails")
                failed += 1
        elif key in keys:
            print(f"OPEN {key} {wns:.1f} ps, listed in {pending}")
        else:
            print(f"FAIL {key} {wns:.1f} ps, not listed in {pending}")
            failed += 1
    if checked == 0:
        failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
