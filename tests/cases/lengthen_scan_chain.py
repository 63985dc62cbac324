#!/usr/bin/env python3
"""Deliberate test bug: lists the first scan chain one flop longer, so the scan shift check must fail."""

import json
import sys

path = sys.argv[1]
with open(path) as handle:
    chains = json.load(handle)
first = chains["chains"][0]
first["length"] = first.get("length", len(first.get("flops", []))) + 1
if "flops" in first:
    first["flops"].append(first["flops"][-1])
with open(path, "w") as handle:
    json.dump(chains, handle, indent=1)
