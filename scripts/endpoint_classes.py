#!/usr/bin/env python3
"""Sorts the endpoint list of scripts/endpoint_slack.tcl into the path classes of the speed-grade
work (specification, section "Speed grades") and prints, for each class, the endpoints below 0 and
below the bound and the worst slack.

    python3 scripts/endpoint_classes.py ENDPOINTS.tsv [--bound 1.0]

A line that is not slack, startpoint and endpoint separated by tabs stops the script.
"""
import argparse
import re
import sys

BANK = r"u_bank[01]\."
CLASSES = [
    ("bank lookup result to victim_pointer", rf"^{BANK}back_line", rf"^{BANK}victim_pointer"),
    ("bank lookup result to fill, marks, invalidation, queue, tag booking",
     rf"^{BANK}back_(line|client)", rf"^{BANK}(fill_|marks|inval_|queue_data|book_tag_tag)"),
    ("front-end queue read to issue and slot registers",
     r"^u_(core\d|dma)_fe\.(head|entry_valid|load_index)", r"^u_(core\d|dma)_fe\.(issue_wdata|slot_data)"),
    ("port inputs to the port clock gates", r"^(core\d|dma)_req_", r"u_clock_gate"),
    ("port inputs to entry and issue registers", r"^(core\d|dma)_req_", r"."),
    ("preload state, bank taken, write_ok to the banks' front registers",
     r"^(u_preload\.state|u_arb\.bank_taken|.*write_ok)", r"^u_bank[01]\.(front_|tag\d_)"),
    ("write-through delay_valid to entry and slot data", r"^u_wtb\.delay_valid", r"(entry_data|slot_data)"),
    ("AXI inputs", r"^axi_", r"."),
    ("SRAM read data to captured (typical view, estimate)", r"u_macro/dout1", r"captured"),
]


def classify(start, end):
    for name, start_pattern, end_pattern in CLASSES:
        if re.search(start_pattern, start) and re.search(end_pattern, end):
            return name
    return "others"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("endpoints")
    parser.add_argument("--bound", type=float, default=1.0)
    args = parser.parse_args()
    rows = {}
    with open(args.endpoints) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit(f"endpoint_classes: line {number} of {args.endpoints} not understood: {line.strip()}")
            slack = float(fields[0])
            name = classify(fields[1], fields[2])
            row = rows.setdefault(name, {"fail": 0, "near": 0, "worst": None, "path": ""})
            if slack < 0:
                row["fail"] += 1
            if slack < args.bound:
                row["near"] += 1
            if row["worst"] is None or slack < row["worst"]:
                row["worst"], row["path"] = slack, f"{fields[1]} to {fields[2]}"
    order = [name for name, _, _ in CLASSES] + ["others"]
    print(f"{'class':70s} {'<0':>5s} {'<' + str(args.bound):>6s} {'worst':>8s}  worst path")
    total_fail = total_near = 0
    for name in order:
        if name not in rows:
            print(f"{name:70s} {0:5d} {0:6d} {'-':>8s}")
            continue
        row = rows[name]
        total_fail += row["fail"]
        total_near += row["near"]
        print(f"{name:70s} {row['fail']:5d} {row['near']:6d} {row['worst']:+8.3f}  {row['path']}")
    print(f"{'all':70s} {total_fail:5d} {total_near:6d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
