#!/usr/bin/env python3
"""Puts the routed changed nets of the scratch session into the edited DEF.

Usage: eco_splice.py EDITED_DEF ROUTED_DEF CHANGED_NETS > FINAL_DEF
"""
import re
import sys


def nets_section(text):
    match = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS\n", text, re.M | re.S)
    if not match:
        sys.exit("eco_splice: no NETS section")
    return match


def entries(body):
    """Net entries by name, each from its '- name' line to the line that ends with ';'."""
    found = {}
    order = []
    current = None
    for line in body.splitlines(keepends=True):
        if current is None:
            start = re.match(r"^\s*- (\S+)", line)
            if not start:
                sys.exit(f"eco_splice: line outside a net entry: {line.strip()}")
            current = [start.group(1), [line]]
        else:
            current[1].append(line)
        if line.rstrip().endswith(";"):
            name, lines = current
            found[name] = "".join(lines)
            order.append(name)
            current = None
    if current is not None:
        sys.exit(f"eco_splice: net {current[0]} has no end")
    return found, order


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    edited = open(sys.argv[1]).read()
    routed = open(sys.argv[2]).read()
    changed = [name for name in open(sys.argv[3]).read().split() if name]

    edited_match = nets_section(edited)
    edited_nets, order = entries(edited_match.group(2))
    routed_nets, _ = entries(nets_section(routed).group(2))

    for name in changed:
        if name not in edited_nets:
            sys.exit(f"eco_splice: changed net {name} is not in the edited DEF")
        if name not in routed_nets:
            sys.exit(f"eco_splice: changed net {name} is not among the routed nets")
        pins = len(re.findall(r"\(\s*\S+\s+\S+\s*\)", routed_nets[name].split("+")[0]))
        if pins >= 2 and "ROUTED" not in routed_nets[name]:
            sys.exit(f"eco_splice: changed net {name} has {pins} pins and no wiring")
        edited_nets[name] = routed_nets[name]

    body = "".join(edited_nets[name] for name in order)
    out = edited[:edited_match.start(2)] + body + edited[edited_match.end(2):]
    sys.stdout.write(out)


if __name__ == "__main__":
    main()
