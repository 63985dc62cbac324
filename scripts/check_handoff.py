#!/usr/bin/env python3
"""Checks that every hand-off view of a level exists, is not empty and is of its kind."""

import argparse
import re
import sys
from pathlib import Path

# view, file, and a pattern that the file's first megabyte must hold (None for GDS)
VIEWS = [
    ("layout", "{top}.gds", None),
    ("abstract", "{top}.lef", r"(^|\n)MACRO {top}\s"),
    ("netlist", "{top}.v", r"(^|\n)module {top}\s*\("),
    ("constraints", "{top}.sdc", r"(^|\n)create_clock .*-period"),
    ("timing model, slow", "{top}_slow.lib", r"\bcell\s*\(\s*\"?{top}\"?\s*\)"),
    ("timing model, fast", "{top}_fast.lib", r"\bcell\s*\(\s*\"?{top}\"?\s*\)"),
    ("parasitics, slow", "{top}_slow.spef", r"(^|\n)\*SPEF"),
    ("parasitics, fast", "{top}_fast.spef", r"(^|\n)\*SPEF"),
]
# GDSII begins with the HEADER record: length 6, type 0x0002
GDS_HEADER = bytes([0x00, 0x06, 0x00, 0x02])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--top", default="slc")
    args = parser.parse_args()

    failed = 0
    for view, pattern, mark in VIEWS:
        path = Path(args.folder) / pattern.format(top=args.top)
        if not path.exists() or path.stat().st_size == 0:
            verdict, detail = "FAIL", "missing" if not path.exists() else "empty"
        else:
            with open(path, "rb") as handle:
                head = handle.read(1 << 20)
            if mark is None:
                good = head.startswith(GDS_HEADER)
            else:
                good = re.search(mark.format(top=re.escape(args.top)).encode(), head) is not None
            verdict = "PASS" if good else "FAIL"
            detail = f"{path.stat().st_size:,} bytes" + ("" if good else ", not of its kind")
        print(f"{verdict} {view:20s} {path} ({detail})")
        failed += verdict == "FAIL"
    if failed:
        print(f"check_handoff: {failed} of {len(VIEWS)} views failed")
        return 1
    print(f"check_handoff: all {len(VIEWS)} views present")
    return 0


if __name__ == "__main__":
    sys.exit(main())
