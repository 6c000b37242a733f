#!/usr/bin/env python3
"""Invert the gate that drives one output port of a flat netlist, in place."""
import re
import sys

netlist, port = sys.argv[1:]
text = open(netlist).read()
for match in re.finditer(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\(([^;]*?)\);", text, re.M):
    if re.search(r"\.Y\s*\(\s*" + re.escape(port) + r"\s*\)", match.group(3)):
        master = match.group(1)
        if master.startswith("INV"):
            swapped = re.sub(r"^INVx\w+?_", "BUFx2_", master)
        else:
            swapped = re.sub(r"^BUFx\w+?_", "INVx2_", master)
        if swapped == master:
            sys.exit(f"{port} is driven by {master}, which has no inverse here")
        text = text[:match.start(1)] + swapped + text[match.end(1):]
        open(netlist, "w").write(text)
        print(f"{match.group(2)} driving {port}: {master} -> {swapped}")
        sys.exit(0)
sys.exit(f"no gate drives {port}")
