#!/usr/bin/env python3
"""Cells of a flat netlist by unit: the first level of each instance name."""

import re
import sys
from collections import Counter

netlist = open(sys.argv[2]).read()
cells = Counter()
macros = Counter()
pattern = re.compile(r"^\s*(sky130_\w+)\s+\\?([^\s(]+)\s*\(", re.M)
for master, name in pattern.findall(netlist):
    unit = name.split(".")[0] if "." in name else "top"
    if master.startswith("sky130_sram"):
        macros[unit] += 1
    else:
        cells[unit] += 1

print(f"{'unit':16} {'cells':>8} {'macros':>6}")
for unit in sorted(set(cells) | set(macros), key=lambda name: -cells[name]):
    print(f"{unit:16} {cells[unit]:8d} {macros[unit]:6d}")
print(f"{'total':16} {sum(cells.values()):8d} {sum(macros.values()):6d}")
