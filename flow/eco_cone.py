#!/usr/bin/env python3
"""Fan-in cone of one register's D input in a flat synthesized netlist, for the ECO script.

Usage: eco_cone.py NETLIST REGISTER > cone.txt

The cone ends at register and macro outputs and at top-level inputs. Each line of the output is
one of these:
  register NAME D NET     the register whose input the cone drives, and its net in the netlist
  input NET INSTANCE PIN  a net that enters the cone, with the register or macro pin that drives it
  port NET                a net that enters the cone from a top-level input
  cell NAME MASTER PIN=NET ...  a gate of the cone
"""
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "LO", "HI", "GCLK", "COUT", "SUM"}
SEQUENTIAL = re.compile(r"__(s?df|s?dl|edf|sedf|dfbb|dlx|dlrt|dlclkp|sdlclkp)")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
    inputs = set()
    for match in re.finditer(r"^\s*input\s+(\[\d+:\d+\]\s*)?([^;]+);", text, re.M):
        for port in match.group(2).split(","):
            port = plain(port)
            if match.group(1):
                high, low = map(int, re.findall(r"\d+", match.group(1)))
                for bit in range(min(high, low), max(high, low) + 1):
                    inputs.add(f"{port}[{bit}]")
            else:
                inputs.add(port)
    if header is None:
        sys.exit("eco_cone: no module header in " + path)

    cells = {}
    instance = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    for match in instance.finditer(text):
        master, name, body = match.group(1), plain(match.group(2)), match.group(3)
        pins = {pin: plain(net) for pin, net in connection.findall(body)}
        cells[name] = (master, pins)
    return inputs, cells


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    inputs, cells = read_netlist(sys.argv[1])

    driver = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or (master.startswith("sky130_sram") and pin.startswith("dout")):
                driver[net] = (name, pin)

    registers = [name for name in cells if name.startswith(sys.argv[2]) and SEQUENTIAL.search(cells[name][0])]
    if len(registers) != 1:
        sys.exit(f"eco_cone: {len(registers)} registers named {sys.argv[2]}*")
    register = registers[0]
    start = cells[register][1]["D"]
    print(f"register {register} D {start}")

    seen = set()
    cone = []
    boundary = []
    stack = [start]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in inputs:
            print(f"port {net}")
            continue
        if net not in driver:
            sys.exit(f"eco_cone: net {net} has no driver (a constant in the cone is not handled)")
        name, pin = driver[net]
        master, pins = cells[name]
        if SEQUENTIAL.search(master) or master.startswith("sky130_sram"):
            boundary.append(f"input {net} {name} {pin}")
            continue
        cone.append(name)
        for input_pin, input_net in pins.items():
            if input_pin not in OUTPUT_PINS:
                stack.append(input_net)

    for line in sorted(boundary):
        print(line)
    for name in cone:
        master, pins = cells[name]
        print(f"cell {name} {master} " + " ".join(f"{pin}={net}" for pin, net in sorted(pins.items())))


if __name__ == "__main__":
    main()
