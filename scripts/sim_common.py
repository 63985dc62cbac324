"""Shared parts of the reset and scan simulation checks: port lists, kit files, the simulator hook."""

import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A" / "libs.ref"
CELL_LIBERTY = KIT / "sky130_fd_sc_hd" / "lib" / "sky130_fd_sc_hd__tt_025C_1v80.lib"
CELL_MODELS = [KIT / "sky130_fd_sc_hd" / "verilog" / "primitives.v",
               KIT / "sky130_fd_sc_hd" / "verilog" / "sky130_fd_sc_hd.v"]
SIMULATE = Path(os.environ.get("SLC_SIMULATE", ROOT / "tools" / "simulate.sh"))


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def load_design(path):
    with open(path) as handle:
        return json.load(handle)


def macro_liberty(name):
    return KIT / "sky130_sram_macros" / "lib" / f"{name}_TT_1p8V_25C.lib"


def macro_model(name):
    return KIT / "sky130_sram_macros" / "verilog" / f"{name}.v"


def read_ports(top, read_commands, workdir):
    """Port list of top as [(direction, width, name)], read by Yosys."""
    listing = workdir / "ports.txt"
    script = workdir / "ports.ys"
    lines = [f"read_liberty -lib {CELL_LIBERTY}"] + read_commands
    lines += [f"hierarchy -top {top}", f"tee -q -o {listing} portlist {top}"]
    script.write_text("\n".join(lines) + "\n")
    environment = dict(os.environ, TMPDIR="/tmp")
    result = subprocess.run(["yosys", "-q", "-l", str(workdir / "ports.log"), "-s", str(script)],
                            env=environment, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not listing.exists():
        fail(f"the port list of {top} could not be read (see {workdir / 'ports.log'})")
    ports = []
    for line in listing.read_text().splitlines():
        match = re.match(r"(input|output|inout)\s+\[(\d+):(\d+)\]\s+(\S+)", line)
        if match:
            width = abs(int(match.group(2)) - int(match.group(3))) + 1
            ports.append((match.group(1), width, match.group(4)))
    if not ports:
        fail(f"no ports found on {top}")
    return ports


def declare(ports):
    """Harness declarations and the named connection list of the design instance."""
    declarations = []
    connections = []
    for _, width, name in ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        declarations.append(f"  logic {vector}{name};")
        connections.append(f"    .{name}({name})")
    return "\n".join(declarations), ",\n".join(connections)


def simulate(options, top, workdir, kind):
    """Runs the simulator hook and returns the log text; a run that cannot start fails."""
    log = workdir / "simulation.log"
    if not SIMULATE.exists():
        fail(f"simulator hook {SIMULATE} is missing")
    result = subprocess.run([str(SIMULATE), str(options), top, str(log), kind])
    text = log.read_text(errors="replace") if log.exists() else ""
    if result.returncode != 0:
        tail = "\n".join(text.splitlines()[-20:])
        print(tail)
        fail(f"the simulation ended with exit code {result.returncode} (log {log})")
    return text
