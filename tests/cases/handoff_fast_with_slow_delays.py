#!/usr/bin/env python3
"""Deliberate test bug: a copy of a hand-off folder whose fast timing model carries the slow delays
under the fast corner's header, as a model written with both corners loaded would; check_handoff
must fail."""

import re
import sys
from pathlib import Path

source, target = Path(sys.argv[1]), Path(sys.argv[2])
target.mkdir(parents=True, exist_ok=True)
for path in source.iterdir():
    copy = target / path.name
    if copy.is_symlink() or copy.exists():
        copy.unlink()
    if path.name.endswith("_fast.lib"):
        slow = (source / path.name.replace("_fast.lib", "_slow.lib")).read_text()
        slow = re.sub(r"nom_voltage\s*:\s*[\d.]+", "nom_voltage : 1.95", slow)
        copy.write_text(slow.replace("_slow)", "_fast)"))
    elif path.is_file():
        copy.symlink_to(path.resolve())
print(f"{target}: links to {source} with slow delays in the fast model")
