#!/usr/bin/env python3
"""Deliberate test bug: a copy of a hand-off folder whose LEF is empty, so check_handoff must fail."""

import sys
from pathlib import Path

source, target = Path(sys.argv[1]), Path(sys.argv[2])
target.mkdir(parents=True, exist_ok=True)
for path in source.iterdir():
    copy = target / path.name
    if copy.is_symlink() or copy.exists():
        copy.unlink()
    if path.suffix == ".lef":
        copy.write_bytes(b"")
    elif path.is_file():
        copy.symlink_to(path.resolve())
print(f"{target}: links to {source} with an empty LEF")
