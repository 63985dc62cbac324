#!/usr/bin/env python3
"""Scan shift simulation of the stitched netlist through every chain in the chain list.

The chain list is JSON, as the stitching step writes it:

    {"chains": [{"name": "clk_0", "clock": "clk", "scan_in": "scan_in[0]",
                 "scan_out": "scan_out[0]", "length": 912, "inverting": false}]}

A chain may give "flops" (its cells from scan input to scan output) in place of "length".
With scan_en and scan_mode at 1 and the resets released, each scan output must give the random
bits of its own scan input exactly length cycles later, and every bit of the top's scan_out
port must belong to a chain.
"""

import argparse
import json
import re
import sys
from pathlib import Path

import sim_common

HARNESS = """`timescale 1ns/1ps
module scan_shift_harness;
{declarations}

  localparam int CYCLES = {cycles};
{chain_state}

  {top} dut (
{connections}
  );

{clocks}

  initial begin
{hold}
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge {first_clock});
{shift}
    end
    @(negedge {first_clock});
{results}
    $display("SCAN DONE");
    $finish;
  end
endmodule
"""

CHAIN_STATE = """  bit history_{index} [CYCLES];
  int checked_{index} = 0;
  int wrong_{index} = 0;
  int first_wrong_{index} = -1;"""

# A bit driven at the falling edge of cycle c is taken at the next rising edge, so a chain of
# length L shows it at its scan output at the falling edge of cycle c + L.
SHIFT = """      if (cycle >= {length}) begin
        checked_{index}++;
        if ({scan_out} !== (history_{index}[cycle - {length}] ^ 1'b{invert})) begin
          wrong_{index}++;
          if (first_wrong_{index} < 0) first_wrong_{index} = cycle;
        end
      end
      history_{index}[cycle] = 1'($urandom);
      {scan_in} = history_{index}[cycle];"""

RESULT = """    $display("SCAN chain {name} length {length} checked %0d wrong %0d first %0d",
             checked_{index}, wrong_{index}, first_wrong_{index});"""


def bit_name(name):
    """Splits 'scan_in[3]' into ('scan_in', 3); a scalar port gives index None."""
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def macro_stub(name):
    """The kit model's module header alone, so that macro outputs float during shift."""
    lines = []
    for line in sim_common.macro_model(name).read_text().splitlines():
        if re.match(r"\s*(reg|always|initial|wire)\b", line):
            break
        lines.append(line)
    return "\n".join(lines) + "\nendmodule\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="stitched gate-level netlist")
    parser.add_argument("--chains", required=True, help="chain list (JSON)")
    parser.add_argument("--design", default=str(sim_common.ROOT / "design.json"))
    parser.add_argument("--top", help="top module, default from the design file")
    parser.add_argument("--period", type=float, default=40.0, help="shift clock period in ns")
    parser.add_argument("--extra-cycles", type=int, default=64,
                        help="cycles compared after the longest chain has filled")
    parser.add_argument("--out", default=str(sim_common.ROOT / "build" / "checks" / "scan_shift"))
    args = parser.parse_args()

    design = sim_common.load_design(args.design)
    top = args.top or design["top"]
    netlist = Path(args.netlist)
    if not netlist.exists():
        sim_common.fail(f"netlist {netlist} is missing")
    chain_file = Path(args.chains)
    if not chain_file.exists():
        sim_common.fail(f"chain list {chain_file} is missing")
    chains = json.loads(chain_file.read_text()).get("chains") or []
    if not chains:
        sim_common.fail(f"chain list {chain_file} holds no chains")
    macros = design.get("macros") or []
    workdir = Path(args.out)
    workdir.mkdir(parents=True, exist_ok=True)

    # port list
    reads = [f"read_liberty -lib {sim_common.macro_liberty(name)}" for name in macros]
    reads.append(f"read_verilog -defer {netlist}")
    ports = sim_common.read_ports(top, reads, workdir)
    widths = {name: width for _, width, name in ports}
    directions = {name: direction for direction, _, name in ports}

    # chains
    clocks = [clock["port"] for clock in design["clocks"]]
    resets = [design["reset"]] + (design.get("more_resets") or [])
    used_outputs = set()
    for chain in chains:
        for key in ("name", "clock", "scan_in", "scan_out"):
            if key not in chain:
                sim_common.fail(f"a chain has no {key}: {chain}")
        if "length" not in chain:
            chain["length"] = len(chain.get("flops") or [])
        if chain["length"] < 1:
            sim_common.fail(f"chain {chain['name']} has no length")
        if chain["clock"] not in clocks:
            sim_common.fail(f"chain {chain['name']} is on {chain['clock']}, which is not a clock")
        for key, direction in (("scan_in", "input"), ("scan_out", "output")):
            port, index = bit_name(chain[key])
            if directions.get(port) != direction or (index or 0) >= widths[port]:
                sim_common.fail(f"chain {chain['name']}: {chain[key]} is not a bit of an {direction}")
        if chain["scan_out"] in used_outputs:
            sim_common.fail(f"{chain['scan_out']} belongs to two chains")
        used_outputs.add(chain["scan_out"])
    scan_out_port = bit_name(chains[0]["scan_out"])[0]
    for index in range(widths[scan_out_port]):
        bit = f"{scan_out_port}[{index}]" if widths[scan_out_port] > 1 else scan_out_port
        if bit not in used_outputs:
            sim_common.fail(f"{bit} is in no chain of {chain_file}")

    # harness
    cycles = max(chain["length"] for chain in chains) + args.extra_cycles
    declarations, connections = sim_common.declare(ports)
    half = args.period / 2
    clock_lines = [f"  initial begin {name} = 1'b0; forever #{half} {name} = ~{name}; end"
                   for name in clocks]
    reset_ports = {reset["port"]: reset["active"] for reset in resets}
    scan_inputs = {bit_name(chain["scan_in"])[0] for chain in chains}
    hold = []
    for direction, width, name in ports:
        if direction != "input" or name in clocks or name in scan_inputs:
            continue
        if name in reset_ports:
            hold.append(f"    {name} = 1'b{1 if reset_ports[name] == 'low' else 0};")
        elif name in ("scan_en", "scan_mode"):
            hold.append(f"    {name} = 1'b1;")
        else:
            hold.append(f"    {name} = '0;")
    for name in scan_inputs:
        hold.append(f"    {name} = '0;")
    chain_state = [CHAIN_STATE.format(index=index) for index in range(len(chains))]
    shift = [SHIFT.format(index=index, length=chain["length"], scan_in=chain["scan_in"],
                          scan_out=chain["scan_out"], invert=int(bool(chain.get("inverting"))))
             for index, chain in enumerate(chains)]
    results = [RESULT.format(index=index, name=chain["name"], length=chain["length"])
               for index, chain in enumerate(chains)]
    harness = HARNESS.format(
        top=top, declarations=declarations, connections=connections, cycles=cycles,
        chain_state="\n".join(chain_state), clocks="\n".join(clock_lines), hold="\n".join(hold),
        first_clock=clocks[0], shift="\n".join(shift), results="\n".join(results))
    harness_file = workdir / "scan_shift_harness.sv"
    harness_file.write_text(harness)

    # option file
    stub_file = workdir / "macro_stubs.v"
    stub_file.write_text("".join(macro_stub(name) for name in macros))
    options = ["+define+FUNCTIONAL", "+define+UNIT_DELAY=", str(netlist), str(stub_file)]
    options += [f"-v {path}" for path in sim_common.CELL_MODELS]
    options.append(str(harness_file))
    option_file = workdir / "scan_shift.f"
    option_file.write_text("\n".join(options) + "\n")

    log = sim_common.simulate(option_file, "scan_shift_harness", workdir, "netlist")
    if "SCAN DONE" not in log:
        sim_common.fail(f"the run did not reach its end (log {workdir / 'simulation.log'})")
    results = {match.group(1): match.groups()[1:] for match in
               re.finditer(r"SCAN chain (\S+) length (\d+) checked (\d+) wrong (\d+) first (-?\d+)", log)}
    failed = 0
    for chain in chains:
        if chain["name"] not in results:
            sim_common.fail(f"chain {chain['name']} gave no result")
        length, checked, wrong, first = (int(value) for value in results[chain["name"]])
        verdict = "ok" if wrong == 0 and checked > 0 else "WRONG"
        print(f"{verdict} chain {chain['name']}: {chain['scan_in']} to {chain['scan_out']}, "
              f"length {length}, {checked} bits compared, {wrong} wrong"
              + (f" from cycle {first}" if wrong else ""))
        failed += verdict != "ok"
    if failed:
        sim_common.fail(f"{failed} of {len(chains)} scan chains did not shift as listed")
    print(f"PASS {len(chains)} scan chains shift through {netlist}")


if __name__ == "__main__":
    sys.exit(main())
