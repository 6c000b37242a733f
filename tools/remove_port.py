#!/usr/bin/env python3
"""Turn output ports of a flat netlist into inner wires."""
import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()
header_end = text.index(");", text.index("module ")) + 2
header = text[:header_end]
body = text[header_end:]

for port in ports:
    name = re.escape(port)
    header, count = re.subn(r"\s*\b" + name + r"\b\s*,", "", header)
    if count == 0:
        header, count = re.subn(r",\s*\b" + name + r"\b(?=\s*\))", "", header)
    if count != 1:
        sys.exit(f"port {port} not found in the module header")
    body, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?" + name + r"\s*;)", r"\1wire\2", body, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"output {port} not declared")

open(target, "w").write(header + body)
