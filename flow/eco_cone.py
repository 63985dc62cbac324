#!/usr/bin/env python3
"""Cells of a small synthesized module as a list for the ECO script.

Usage: eco_cone.py NETLIST OUTPUT > cone.txt

The netlist holds one module, whose output OUTPUT is driven by gates from its inputs. Each
line of the list is one of these:
  output NET              the net of the output port
  input NET               the net of an input port bit that the gates read
  cell NAME MASTER PIN=NET ...
"""
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "LO", "HI", "COUT", "SUM"}


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    text = open(sys.argv[1]).read()
    if len(re.findall(r"^\s*module\s", text, re.M)) != 1:
        sys.exit("eco_cone: the netlist must hold exactly one module")
    if re.search(r"^\s*assign\s", text, re.M):
        sys.exit("eco_cone: assign statements are not handled")

    inputs = set()
    for match in re.finditer(r"^\s*input\s+(?:wire\s+)?(\[\d+:\d+\]\s*)?([^;]+);", text, re.M):
        for port in match.group(2).split(","):
            port = plain(port)
            if match.group(1):
                high, low = map(int, re.findall(r"\d+", match.group(1)))
                inputs.update(f"{port}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                inputs.add(port)

    cells = []
    driven = set()
    read = set()
    instance = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    for match in instance.finditer(text):
        master, name, body = match.group(1), plain(match.group(2)), match.group(3)
        pins = {pin: plain(net) for pin, net in connection.findall(body)}
        if re.search(r"__(s?df|s?dl|edf|sedf)", master):
            sys.exit(f"eco_cone: {name} is a register, and the ECO adds none")
        for pin, net in pins.items():
            (driven if pin in OUTPUT_PINS else read).add(net)
        cells.append((name, master, pins))

    output = sys.argv[2]
    if output not in driven:
        sys.exit(f"eco_cone: no gate drives {output}")
    undriven = read - driven - inputs
    if undriven:
        sys.exit("eco_cone: nets read but not driven: " + " ".join(sorted(undriven)))

    print(f"output {output}")
    for net in sorted(read & inputs):
        print(f"input {net}")
    for name, master, pins in cells:
        print(f"cell {name} {master} " + " ".join(f"{pin}={net}" for pin, net in sorted(pins.items())))


if __name__ == "__main__":
    main()
