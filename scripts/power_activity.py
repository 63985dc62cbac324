#!/usr/bin/env python3
"""Gate-level activity of the final netlist under the testbench's workload and idle runs."""

import argparse
import re
import subprocess
import sys
import tomllib
from pathlib import Path

import sim_common
from sim_common import fail

TYPICAL = "tt_025C_1v80"


def power_corner(limits_path):
    """The cell library corner that the limits name under [power] corner, else the typical one."""
    limits = tomllib.loads(Path(limits_path).read_text())
    corner = (limits.get("power") or {}).get("corner", TYPICAL)
    library = sim_common.KIT / "sky130_fd_sc_hd" / "lib" / f"sky130_fd_sc_hd__{corner}.lib"
    if not library.exists():
        fail(f"the power corner {corner} of {limits_path} has no cell library ({library})")
    return corner, library


def quiet_macro_model(name, workdir):
    """The kit's SRAM model prints every access, so the runs take a copy without that."""
    text = sim_common.macro_model(name).read_text()
    copy = workdir / f"{name}.v"
    copy.write_text(text.replace("parameter VERBOSE = 1", "parameter VERBOSE = 0"))
    return copy


def run(hook, option_file, test, log_file, words):
    """One run through the simulator hook; returns its log, and fails if it did not end cleanly."""
    result = subprocess.run([str(hook), str(option_file), test, str(log_file)] + words)
    log = log_file.read_text(errors="replace") if log_file.exists() else ""
    if result.returncode != 0:
        print("\n".join(log.splitlines()[-20:]))
        fail(f"the {test} run ended with exit code {result.returncode} (log {log_file})")
    return log


def window(test, log):
    """Start and end of the power window in ns, from the run's own log lines.

    The idle window lies between the bench's idle_start_ns and idle_end_ns figures. The
    workload's is its sustained traffic, while the bench's timer ticks by itself (timer_auto).
    """
    if test == "idle":
        start = re.search(r"FIGURE idle_start_ns (\S+)", log)
        end = re.search(r"FIGURE idle_end_ns (\S+)", log)
    else:
        start = re.search(r"MARK timer_auto 1 (\S+)", log)
        end = re.search(r"MARK timer_auto 0 (\S+)", log)
    if not start or not end:
        fail(f"the {test} run printed no window marks")
    begin, finish = float(start.group(1)), float(end.group(1))
    if finish <= begin:
        fail(f"the {test} run's window ends at {finish} ns, before it starts at {begin} ns")
    return begin, finish


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="gate-level netlist of the layout")
    parser.add_argument("--design", default=str(sim_common.ROOT / "design.json"))
    parser.add_argument("--limits", default=str(sim_common.ROOT / "signoff" / "slc.limits.toml"))
    parser.add_argument("--out", required=True, help="folder for the VCDs and the window file")
    args = parser.parse_args()

    design = sim_common.load_design(args.design)
    netlist = Path(args.netlist).resolve()
    if not netlist.exists():
        fail(f"netlist {netlist} is missing")
    workdir = Path(args.out).resolve()
    workdir.mkdir(parents=True, exist_ok=True)
    corner, library = power_corner(args.limits)
    hook = sim_common.ROOT / "tools" / "activity.sh"
    if not hook.exists():
        fail(f"simulator hook {hook} is missing")

    # option file: cell and SRAM models, the packages that the bench imports, the netlist, the bench
    options = ["-DFUNCTIONAL", "-DUNIT_DELAY="]
    options += [str(path) for path in sim_common.CELL_MODELS]
    options += [str(quiet_macro_model(name, workdir)) for name in design.get("macros") or []]
    options += [str(sim_common.ROOT / name) for name in design["files"] if name.endswith("_pkg.sv")]
    options.append(str(netlist))
    options += [str(sim_common.ROOT / name) for name in design["bench"]["files"]]
    options.append(str(sim_common.ROOT / "scripts" / "activity_window.sv"))
    option_file = workdir / "activity.f"
    option_file.write_text("\n".join(options) + "\n")

    # Each test runs whole first, which must pass and gives the window, and then again with
    # a dump of the window alone.
    tops = [design["bench"]["top"], "slc_activity_window"]
    runs = {}
    for test in ("workload", "idle"):
        log = run(hook, option_file, test, workdir / f"{test}.log", tops)
        if "BENCH PASS" not in log:
            fail(f"the {test} run on {netlist.name} did not pass (log {workdir / (test + '.log')})")
        begin, finish = window(test, log)

        vcd = workdir / f"{test}.vcd"
        vcd.unlink(missing_ok=True)
        log = run(hook, option_file, test, workdir / f"{test}_dump.log",
                  tops + [f"+activity_vcd={vcd}", f"+activity_begin_ns={begin}", f"+activity_end_ns={finish}"])
        done = re.search(r"ACTIVITY WINDOW (\S+) (\S+)", log)
        if not done or abs(float(done.group(2)) - finish) > 1.0:
            fail(f"the {test} dump run did not reach the end of its window (log {workdir / (test + '_dump.log')})")
        if not vcd.exists() or vcd.stat().st_size == 0:
            fail(f"the {test} dump run wrote no VCD")
        runs[test] = (vcd, begin, finish)
        cycles = (finish - begin) / design["clocks"][0]["period_ns"]
        print(f"{test}: window {begin:.1f} to {finish:.1f} ns ({cycles:.0f} cycles of clk), {vcd}")

    # window file for the power script
    spread = {"ss": "max", "ff": "min"}.get(corner[:2], "nom")
    rules = sim_common.KIT.parent / "libs.tech" / "openlane" / f"rules.openrcx.sky130A.{spread}.calibre"
    if not rules.exists():
        fail(f"the kit has no extraction rules {rules}")
    lines = [f"set power_corner {corner}", f"set power_library {library}", f"set power_rules {rules}",
             "set activity {}"]
    for test, (vcd, begin, finish) in runs.items():
        lines.append(f"dict set activity {test} {{vcd {vcd} begin_ns {begin} end_ns {finish}}}")
    (workdir / "activity.tcl").write_text("\n".join(lines) + "\n")
    print(f"wrote {workdir / 'activity.tcl'}")


if __name__ == "__main__":
    sys.exit(main())
