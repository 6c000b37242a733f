#!/usr/bin/env python3
"""Copy a netlist with one scan input rewired to skip the flop before it."""
import re
import sys

netlist, chains, target, chain, position = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4]), int(sys.argv[5])

names = {}
for line in open(chains).read().splitlines()[1:]:
    index, place, _, inst = line.split("\t")
    if int(index) == chain:
        names[int(place)] = inst.replace("\\", "")

text = open(netlist).read()

def instance(name):
    match = re.search(r"\s" + re.escape("\\" + name) + r" \s*\((.*?)\);", text, re.S)
    if not match:
        sys.exit(f"instance {name} not in the netlist")
    return match

skipped = instance(names[position - 1])
source = re.search(r"\.SI\(([^)]*)\)", skipped.group(1)).group(1)
victim = instance(names[position])
pins = re.sub(r"\.SI\([^)]*\)", f".SI({source})", victim.group(1), count=1)
text = text[:victim.start(1)] + pins + text[victim.end(1):]
open(target, "w").write(text)
print(f"chain {chain}: SI of {names[position]} now takes the scan input of {names[position - 1]}")
