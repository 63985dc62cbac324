#!/usr/bin/env python3
"""Four-state reset check: no control output of the top is unknown once reset has acted.

Every 1-bit output counts as a control output. It is sampled at every falling clk edge from the
fourth clk edge of reset to the end of the run, with every other input held at 0.
"""

import argparse
import re
import sys
from pathlib import Path

import sim_common

HARNESS = """`timescale 1ns/1ps
module reset_x_harness;
{declarations}

  int unknown = 0;
  int samples = 0;
  bit checking = 0;
{flags}

  {top} dut (
{connections}
  );

{clocks}

  initial begin
{hold}
    #1;
{assert_resets}
    repeat (4) @(posedge {main_clock});
    checking = 1;
    repeat ({reset_cycles}) @(posedge {main_clock});
    #{release_offset};
{release_resets}
    repeat ({run_cycles}) @(posedge {main_clock});
    @(negedge {main_clock});
    $display("RESETX DONE samples=%0d unknown=%0d", samples, unknown);
    $finish;
  end

  always @(negedge {main_clock}) begin
    if (checking) begin
      samples++;
{checks}
    end
  end
endmodule
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", default=str(sim_common.ROOT / "design.json"))
    parser.add_argument("--top", help="top module, default from the design file")
    parser.add_argument("--files", nargs="*", help="sources in place of the design file's")
    parser.add_argument("--out", default=str(sim_common.ROOT / "build" / "checks" / "reset_x"))
    parser.add_argument("--reset-cycles", type=int, default=12)
    parser.add_argument("--run-cycles", type=int, default=1200,
                        help="clk cycles after release; the default covers the tag sweep")
    args = parser.parse_args()

    design = sim_common.load_design(args.design)
    top = args.top or design["top"]
    files = [sim_common.ROOT / name for name in (args.files or design["files"])]
    for path in files:
        if not path.exists():
            sim_common.fail(f"source {path} is missing")
    include_dirs = [sim_common.ROOT / name for name in design.get("inc") or []]
    defines = design.get("defines") or {}
    macros = design.get("macros") or []
    workdir = Path(args.out)
    workdir.mkdir(parents=True, exist_ok=True)

    # port list
    define_options = " ".join(f"-D{name}={value}" for name, value in defines.items())
    include_options = " ".join(f"-I{path}" for path in include_dirs)
    reads = [f"read_liberty -lib {sim_common.macro_liberty(name)}" for name in macros]
    reads.append(f"read_slang --top {top} {define_options} {include_options} "
                 + " ".join(str(path) for path in files))
    ports = sim_common.read_ports(top, reads, workdir)

    # clocks and resets
    clocks = {clock["port"]: clock["period_ns"] for clock in design["clocks"]}
    resets = [design["reset"]] + (design.get("more_resets") or [])
    names = {name for _, _, name in ports}
    for name in list(clocks) + [reset["port"] for reset in resets]:
        if name not in names:
            sim_common.fail(f"{top} has no port {name}")
    main_clock = design["clocks"][0]["port"]

    declarations, connections = sim_common.declare(ports)
    clock_lines = []
    for index, (name, period) in enumerate(clocks.items()):
        # Later clocks start off the first one's edges, as asynchronous clocks would.
        offset = 0.0 if index == 0 else round(period / 4 + 0.37 * index, 3)
        clock_lines.append(f"  initial begin {name} = 1'b0; #{offset}; "
                           f"forever #{period / 2} {name} = ~{name}; end")

    reset_ports = {reset["port"]: reset["active"] for reset in resets}
    hold = []
    for direction, width, name in ports:
        if direction == "input" and name not in clocks and name not in reset_ports:
            hold.append(f"    {name} = '0;")
    assert_resets = [f"    {name} = 1'b{0 if active == 'low' else 1};"
                     for name, active in reset_ports.items()]
    release_resets = []
    for index, (name, active) in enumerate(reset_ports.items()):
        if index:
            release_resets.append("    #13.3;")
        release_resets.append(f"    {name} = 1'b{1 if active == 'low' else 0};")

    controls = [name for direction, width, name in ports if direction == "output" and width == 1]
    if not controls:
        sim_common.fail(f"{top} has no 1-bit outputs to check")
    flags = [f"  bit seen_{index} = 0;" for index in range(len(controls))]
    checks = []
    for index, name in enumerate(controls):
        checks.append(f"      if ($isunknown({name})) begin unknown++; if (!seen_{index}) "
                      f"$display(\"RESETX unknown {name} at %0.1f ns\", $realtime); seen_{index} = 1; end")

    harness = HARNESS.format(
        top=top, declarations=declarations, connections=connections, flags="\n".join(flags),
        clocks="\n".join(clock_lines), hold="\n".join(hold), assert_resets="\n".join(assert_resets),
        release_resets="\n".join(release_resets), main_clock=main_clock,
        reset_cycles=args.reset_cycles, release_offset=round(clocks[main_clock] * 0.3, 3),
        run_cycles=args.run_cycles, checks="\n".join(checks))
    harness_file = workdir / "reset_x_harness.sv"
    harness_file.write_text(harness)

    # option file
    options = ["+define+FUNCTIONAL", "+define+UNIT_DELAY="]
    options += [f"+define+{name}={value}" for name, value in defines.items()]
    options += [f"+incdir+{path}" for path in include_dirs]
    options += [str(path) for path in files]
    options += [str(sim_common.macro_model(name)) for name in macros]
    options += [f"-v {path}" for path in sim_common.CELL_MODELS]
    options.append(str(harness_file))
    option_file = workdir / "reset_x.f"
    option_file.write_text("\n".join(options) + "\n")

    log = sim_common.simulate(option_file, "reset_x_harness", workdir, "rtl")
    done = re.search(r"RESETX DONE samples=(\d+) unknown=(\d+)", log)
    if not done:
        sim_common.fail(f"the run did not reach its end (log {workdir / 'simulation.log'})")
    reported = re.findall(r"RESETX unknown (\S+) at (\S+ ns)", log)
    for name, time in reported:
        print(f"unknown: {name} first at {time}")
    samples, unknown = int(done.group(1)), int(done.group(2))
    if unknown:
        sim_common.fail(f"{len(reported)} of {len(controls)} control outputs of {top} "
                        f"were unknown after reset ({unknown} samples)")
    print(f"PASS {len(controls)} control outputs of {top} known in {samples} samples after reset")


if __name__ == "__main__":
    sys.exit(main())
