#!/usr/bin/env python3
"""Reads every hand-off view of one revision and checks it against the netlist's ports."""

import argparse
import mmap
import re
import struct
import sys
from pathlib import Path

# functional mode at 100 MHz and at 105 MHz, and scan shift at 25 MHz for both grades
MODES = {"func": 10.0, "func_fast": 9.5, "shift": 40.0}
RING_PERIOD = 40.0
CORNERS = {"slow": 1.60, "fast": 1.95}
POWER_PINS = {"VDD", "VSS"}


class Report:
    def __init__(self):
        self.failed = 0
        self.checked = 0

    def item(self, good, view, text):
        self.checked += 1
        self.failed += not good
        print(f"{'PASS' if good else 'FAIL'} {view:20s} {text}")


def bits(name, width):
    if width is None:
        return [name]
    high, low = width
    step = 1 if high >= low else -1
    return [f"{name}[{index}]" for index in range(low, high + step, step)]


def netlist_ports(path):
    """Port bits of the top module with their directions, from the header declarations."""
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")
    with open(path) as handle:
        for line in handle:
            if line.startswith("module ") and ports:
                break
            match = declaration.match(line)
            if match:
                direction, high, low, name = match.groups()
                width = None if high is None else (int(high), int(low))
                for bit in bits(name, width):
                    ports[bit] = direction
            elif ports and re.match(r"^\s*(wire|sky130|\w+\s+\w+\s*\()", line):
                break
    return ports


def lef_pins(path, top):
    pins, power, size, macro = {}, set(), None, False
    pin, direction, use = None, None, None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1] == top
            elif not macro:
                continue
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin, direction, use = words[1], None, "SIGNAL"
            elif pin and words[0] == "DIRECTION":
                direction = words[1].lower()
            elif pin and words[0] == "USE":
                use = words[1]
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                if use in ("POWER", "GROUND"):
                    power.add(pin)
                else:
                    pins[pin] = direction
                pin = None
    return pins, power, size


def liberty_view(path, top):
    """Pins, arcs, nominal voltage and the mean of the delay tables of the top's cell."""
    text = Path(path).read_text()
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    cell = re.search(r'\bcell\s*\(\s*"?%s"?\s*\)' % re.escape(top), text)
    body = text[cell.end():] if cell else ""
    pins = {}
    for match in re.finditer(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)', body):
        pins[match.group(1)] = match.group(2)
    arcs = len(re.findall(r"\btiming\s*\(\s*\)", body))
    delays = []
    for match in re.finditer(r"\bcell_(?:rise|fall)\s*\([^)]*\)\s*\{(.*?)\}", body, re.S):
        values = re.search(r"values\s*\((.*?)\)\s*;", match.group(1), re.S)
        if values:
            delays += [float(number) for number in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", values.group(1))]
    mean = sum(delays) / len(delays) if delays else None
    return {"voltage": float(voltage.group(1)) if voltage else None, "cell": cell is not None,
            "pins": pins, "arcs": arcs, "delay": mean, "tables": len(delays)}


def spef_view(path):
    """Design name, ports, nets and total net capacitance, and whether every net is closed."""
    design, ports, nets, closed, capacitance = None, {}, 0, 0, 0.0
    names, section = {}, None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*DESIGN "):
                design = line.split('"')[1]
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif line.startswith("*D_NET"):
                section = None
                nets += 1
                capacitance += float(line.split()[2])
            elif line.startswith("*END"):
                closed += 1
            elif section == "names" and line.startswith("*"):
                words = line.split()
                if len(words) == 2:
                    names[words[0]] = words[1]
            elif section == "ports" and line.strip():
                words = line.split()
                if words[0].startswith("*") and words[0] not in names and not words[0][1:].isdigit():
                    section = None
                    continue
                name = names.get(words[0], words[0]).replace("\\", "")
                ports[name] = words[1]
    return {"design": design, "ports": ports, "nets": nets, "closed": closed, "capacitance": capacitance}


def gds_view(path, top):
    """Whether the stream is whole and holds the top as a structure that nothing references."""
    with open(path, "rb") as handle, mmap.mmap(handle.fileno(), 0, access=mmap.ACCESS_READ) as data:
        header = data[:4] == bytes([0x00, 0x06, 0x00, 0x02])
        name = top.encode() + (b"\0" if len(top) % 2 else b"")
        length = struct.pack(">H", 4 + len(name))
        structure = data.find(length + b"\x06\x06" + name) >= 0
        referenced = data.find(length + b"\x12\x06" + name) >= 0
        # ENDLIB, then at most the zeros that pad a stream to its block size
        tail = data[-2048:]
        end = tail.rfind(b"\x00\x04\x04\x00")
        ends = end >= 0 and not tail[end + 4:].strip(b"\0")
    return header, structure, referenced, ends


def sdc_view(path):
    text = Path(path).read_text()
    clocks = {}
    for match in re.finditer(r"create_clock\s+-name\s+(\S+)\s+-period\s+([\d.]+)", text):
        clocks[match.group(1)] = float(match.group(2))
    cases = {}
    for match in re.finditer(r"set_case_analysis\s+(\d)\s+\[get_ports\s+\{?(\w+)\}?\]", text):
        cases[match.group(2)] = int(match.group(1))
    named = set()
    for match in re.finditer(r"get_ports\s+\{([^}]*)\}", text):
        named.update(match.group(1).split())
    return clocks, cases, named


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--top", default="slc")
    args = parser.parse_args()
    folder, top = Path(args.folder), args.top
    report = Report()

    def present(view, name):
        path = folder / name
        good = path.exists() and path.stat().st_size > 0
        report.item(good, view, f"{path} ({path.stat().st_size:,} bytes)" if good
                    else f"{path} {'empty' if path.exists() else 'missing'}")
        return path if good else None

    # netlist: the reference for every other view
    path = present("netlist", f"{top}.v")
    ports = netlist_ports(path) if path else {}
    report.item(len(ports) > 0, "netlist", f"{len(ports)} port bits in module {top}")
    signal = {name: direction for name, direction in ports.items()}

    # layout
    path = present("layout", f"{top}.gds")
    if path:
        header, structure, referenced, ends = gds_view(path, top)
        report.item(header and ends, "layout", "stream header and end of library")
        report.item(structure and not referenced, "layout", f"structure {top} stands as the top")

    # abstract
    path = present("abstract", f"{top}.lef")
    size = None
    if path:
        pins, power, size = lef_pins(path, top)
        report.item(size is not None, "abstract", f"macro {top}, size {size}")
        missing = sorted(set(signal) - set(pins))
        extra = sorted(set(pins) - set(signal))
        report.item(not missing and not extra, "abstract",
                    f"{len(pins)} signal pins; {len(missing)} ports missing {missing[:3]}, {len(extra)} extra {extra[:3]}")
        wrong = [name for name in pins if name in signal and pins[name] != signal[name]]
        report.item(not wrong, "abstract", f"{len(wrong)} pins with another direction than the netlist's {wrong[:3]}")
        report.item(power == POWER_PINS, "abstract", f"power pins {sorted(power)}")

    # constraints of each mode
    for mode, period in MODES.items():
        path = present(f"constraints, {mode}", f"{top}_{mode}.sdc")
        if not path:
            continue
        clocks, cases, named = sdc_view(path)
        report.item(clocks.get("clk") == period and clocks.get("ring_clk") == RING_PERIOD, f"constraints, {mode}",
                    f"clocks {clocks} (clk {period} ns, ring_clk {RING_PERIOD} ns)")
        shift = 1 if mode == "shift" else 0
        report.item(cases.get("scan_en", 0) == shift and cases.get("scan_mode", 0) == shift,
                    f"constraints, {mode}", f"scan_en and scan_mode held at {shift} ({cases})")
        unknown = sorted(name for name in named if name not in ports and not any(
            re.fullmatch(re.escape(name).replace(r"\*", ".*"), port) for port in ports))
        report.item(not unknown, f"constraints, {mode}", f"{len(named)} port names, {len(unknown)} unknown {unknown[:3]}")

    # timing models and parasitics of each corner
    models, parasitics = {}, {}
    for corner, voltage in CORNERS.items():
        path = present(f"timing model, {corner}", f"{top}_{corner}.lib")
        if path:
            model = models[corner] = liberty_view(path, top)
            report.item(model["cell"] and model["voltage"] == voltage, f"timing model, {corner}",
                        f"cell {top} at {model['voltage']} V (expected {voltage} V)")
            missing = sorted(set(signal) - set(model["pins"]))
            report.item(not missing, f"timing model, {corner}",
                        f"{len(model['pins'])} pins, {len(missing)} ports missing {missing[:3]}")
            report.item(model["arcs"] > 0 and model["tables"] > 0, f"timing model, {corner}",
                        f"{model['arcs']} arcs, {model['tables']} delay entries, mean {model['delay']}")
        path = present(f"parasitics, {corner}", f"{top}_{corner}.spef")
        if path:
            view = parasitics[corner] = spef_view(path)
            report.item(view["design"] == top, f"parasitics, {corner}", f"design {view['design']}")
            missing = sorted(set(signal) - set(view["ports"]))
            report.item(not missing, f"parasitics, {corner}",
                        f"{len(view['ports'])} ports, {len(missing)} missing {missing[:3]}")
            report.item(view["nets"] > 0 and view["nets"] == view["closed"], f"parasitics, {corner}",
                        f"{view['nets']} nets, {view['closed']} closed, {view['capacitance']:.1f} pF in all")

    # The fast views must be faster and lighter than the slow ones. A fast model written in a
    # session that also holds the slow corner gets the slow delays.
    if "slow" in models and "fast" in models and models["slow"]["delay"] and models["fast"]["delay"]:
        report.item(models["fast"]["delay"] < 0.8 * models["slow"]["delay"], "timing model, corners",
                    f"mean delay {models['fast']['delay']:.4f} ns fast against {models['slow']['delay']:.4f} ns slow")
    else:
        report.item(False, "timing model, corners", "no delays to compare")
    if "slow" in parasitics and "fast" in parasitics:
        report.item(parasitics["fast"]["capacitance"] < parasitics["slow"]["capacitance"], "parasitics, corners",
                    f"{parasitics['fast']['capacitance']:.1f} pF fast against {parasitics['slow']['capacitance']:.1f} pF slow")
    else:
        report.item(False, "parasitics, corners", "no parasitics to compare")

    if report.failed:
        print(f"check_handoff: {report.failed} of {report.checked} items failed in {folder}")
        return 1
    print(f"check_handoff: all {report.checked} items passed in {folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
