#!/usr/bin/env python3
"""Power of a sign-off run by group, by cell class, by unit and by threshold voltage."""

import argparse
import collections
import json
import re
import sys
from pathlib import Path

FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)")
VT = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def read_instances(path):
    rows = {}
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("instance\tcell"):
        sys.exit(f"{path}: not a power table")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            sys.exit(f"{path}: cannot read line {line!r}")
        name, cell, *watts = fields
        rows[name] = (cell, *map(float, watts))
    return rows


# NETLIST
# Each instance's pins and nets, from the final Verilog: enough to find which register a gate feeds.
def read_netlist(path):
    text = Path(path).read_text()
    instances = {}
    for match in re.finditer(r"^\s+(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        cell, name, body = match[1], match[2].lstrip("\\"), match[3]
        pins = dict(re.findall(r"\.(\w+)\(\s*(\\\S+ |[^()\s]+)\s*\)", body))
        instances[name] = (cell, {pin: net.strip().lstrip("\\") for pin, net in pins.items()})
    return instances


OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}


def unit_of_register(name):
    head = name.split(".")[0]
    return head if head.startswith("u_") else "(bank level)"


def attribute(netlist):
    """{gate: unit}: each gate goes to the unit of the registers that its output reaches first."""
    readers = collections.defaultdict(list)
    for name, (cell, pins) in netlist.items():
        for pin, net in pins.items():
            if pin not in OUTPUTS:
                readers[net].append(name)
    drives = {name: [net for pin, net in pins.items() if pin in OUTPUTS] for name, (cell, pins) in netlist.items()}
    units = {}
    frontier = []
    for name, (cell, _) in netlist.items():
        if FLOP.match(cell) or cell.startswith("fakeram"):
            units[name] = unit_of_register(name) if FLOP.match(cell) else "(memories)"
    # Walk backwards from every register input: a gate takes the first unit that reaches it.
    drivers = {}
    for name, nets in drives.items():
        for net in nets:
            drivers[net] = name
    frontier = [name for name in units]
    while frontier:
        following = []
        for name in frontier:
            cell, pins = netlist[name]
            for pin, net in pins.items():
                if pin in OUTPUTS:
                    continue
                driver = drivers.get(net)
                if driver is None or driver in units:
                    continue
                if FLOP.match(netlist[driver][0]):
                    continue
                units[driver] = units[name]
                following.append(driver)
        frontier = following
    return units


# CLASSES
def cell_class(name, cell, group):
    if group == "macro" or cell.startswith("fakeram") or cell.startswith("rcb_bank"):
        return "macros"
    if cell.startswith("ICG"):
        return "clock gates"
    if group == "clock" or name.startswith("clkbuf") or name.startswith("clkload"):
        return "clock tree buffers"
    if FLOP.match(cell):
        return "flops"
    if name.startswith("hold"):
        return "hold buffers"
    if name.startswith(("input", "output", "port_buffer")):
        return "port buffers"
    if name.startswith(("rebuffer", "split", "wire", "max_length", "max_cap")):
        return "repair buffers"
    if cell.startswith(("TAPCELL", "DECAP", "FILLER")):
        return "fill and taps"
    if name.startswith("remap"):
        return "datapath (rebuilt by repair)"
    return "datapath"


def vt_of(cell):
    match = re.search(r"_ASAP7_75t_(SL|R|L)$", cell)
    return VT[match[1]] if match else "macro"


def table(title, rows, total):
    lines = [f"{title}", f"{'':34}{'count':>8}{'mW':>10}{'share':>8}"]
    for key, (count, watts) in sorted(rows.items(), key=lambda item: -item[1][1]):
        lines.append(f"  {key:32}{count:8d}{watts * 1e3:10.3f}{100 * watts / total:7.1f}%")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="a sign-off run's folder")
    parser.add_argument("--netlist", help="the final netlist, to put gates into units")
    parser.add_argument("--json", help="write the sums here too")
    args = parser.parse_args()
    folder = Path(args.signoff)
    report = json.loads((folder / "report.json").read_text())
    rows = read_instances(folder / "power" / "instances.tsv")
    groups = dict((name, group) for group, name in re.findall(r"^GROUP (\w+) (\S+)$", (folder / "power" / "clocks.log").read_text(), re.M))
    figures = {key: value for key, value in report.get("figures", {}).items() if key.endswith("power_mw")}
    if "power_mw" not in figures:
        sys.exit(f"{folder}/report.json has no power figure")
    macro_mw = {}
    for check in report.get("checks", {}).values():
        for note in check.get("notes", []):
            for master, mw in re.findall(r"each (\S+) counts with the ([\d.]+) mW of its own run", note):
                macro_mw[master] = float(mw) / 1e3

    units = attribute(read_netlist(args.netlist)) if args.netlist else {}
    by_class, by_unit, by_vt = collections.defaultdict(lambda: [0, 0.0]), collections.defaultdict(lambda: [0, 0.0]), collections.defaultdict(lambda: [0, 0.0])
    total = 0.0
    for name, (cell, internal, switching, leakage, watts) in rows.items():
        group = groups.get(name, "macro" if cell.startswith(("fakeram", "rcb_bank")) else "combinational")
        watts += macro_mw.get(cell, 0.0)
        total += watts
        kind = cell_class(name, cell, group)
        by_class[kind][0] += 1
        by_class[kind][1] += watts
        if kind not in ("macros", "fill and taps"):
            unit = units.get(name, "(not placed in a unit)") if units else "(no netlist given)"
            if kind in ("clock tree buffers", "clock gates", "hold buffers", "port buffers", "repair buffers"):
                unit = kind
            by_unit[unit][0] += 1
            by_unit[unit][1] += watts
        by_vt[vt_of(cell)][0] += 1
        by_vt[vt_of(cell)][1] += leakage

    logic = figures["power_mw"] - figures.get("macro_power_mw", 0.0)
    print(f"{report.get('name', folder.name)}: power {figures['power_mw']:.3f} mW, macros {figures.get('macro_power_mw', 0.0):.3f} mW, logic {logic:.3f} mW")
    print("  " + ", ".join(f"{key.removesuffix('_power_mw')} {value:.3f}" for key, value in sorted(figures.items()) if key != "power_mw"))
    print(f"  sum of the instance table {total * 1e3:.3f} mW")
    print(table("by cell class", {key: tuple(value) for key, value in by_class.items()}, total))
    print(table("logic by unit (gates by the registers they feed)", {key: tuple(value) for key, value in by_unit.items()}, total))
    leak = sum(value[1] for value in by_vt.values()) or 1.0
    print(table("leakage by threshold voltage", {key: tuple(value) for key, value in by_vt.items()}, leak))
    if args.json:
        Path(args.json).write_text(json.dumps({"figures": figures, "logic_mw": logic,
                                               "class": {key: value for key, value in by_class.items()},
                                               "unit": {key: value for key, value in by_unit.items()},
                                               "leakage_by_vt": {key: value for key, value in by_vt.items()}}, indent=1))


if __name__ == "__main__":
    main()
