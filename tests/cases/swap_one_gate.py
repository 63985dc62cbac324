#!/usr/bin/env python3
"""A netlist with one gate changed, which the equivalence check must reject: a NAND becomes a NOR."""

import re
import sys

if len(sys.argv) not in (3, 4):
    sys.exit("usage: swap_one_gate.py NETLIST OUT [NET]")
source, target = sys.argv[1], sys.argv[2]

# The ring framing state is reached a few ring clocks after reset, so a wrong gate
# there shows as a difference and not only as a failed proof.
net = sys.argv[3] if len(sys.argv) == 4 else "u_ring.ring_state"

with open(source) as handle:
    text = handle.read()

# Both cells have pins A, B and Y, so only the function changes.
cell = re.compile(r"sky130_fd_sc_hd__nand2_(\d+)(\s+\S+\s*\()([^;]*?)\);")
for match in cell.finditer(text):
    if net in match.group(3):
        break
else:
    sys.exit(f"swap_one_gate.py: no nand2 cell reads {net} in {source}")

with open(target, "w") as handle:
    handle.write(text[: match.start()] + "sky130_fd_sc_hd__nor2_" + text[match.start(1) :])
print(f"{match.group(2).strip(' (')}: nand2_{match.group(1)} changed to nor2_{match.group(1)}")
