#!/usr/bin/env python3
"""Deliberate test bug: ties the enable of every integrated clock gate high, so idle power must fail."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
text, count = re.subn(r"(sky130_fd_sc_hd__s?dlclkp_\d+\s+\S+\s*\(\s*\.GATE\()[^)]*\)", r"\g<1>1'b1)", text)
if count == 0:
    sys.exit(f"no clock gate found in {source}")
open(target, "w").write(text)
print(f"{count} clock gates held open in {target}")
