"""Writes the ECO's target netlist: the patched synthesis netlist with the released layout's scan.

The layout tool's netlist update pairs registers by name and keeps every cell whose signal still
serves. The patched synthesis has plain flops and no chains, so each register that the released top
already has is given here its released scan master and its chain neighbour, and the top's scan
outputs are driven from their chains' last flops. Only the patch's own logic then differs.
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;\n?", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
DRIVING_PINS = ("Y", "QN")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else "\\" + name + " "


def read_cells(text):
    cells = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in KEYWORDS:
            continue
        cells[plain(name)] = (master, dict(PIN.findall(body)), match.span())
    return cells


def drivers_of(cells):
    drivers = {}
    for name, (master, pins, _) in cells.items():
        for pin in DRIVING_PINS:
            if pin in pins and pins[pin]:
                drivers[pins[pin]] = (name, master)
    return drivers


def chain_source(net, drivers, cells):
    """The flop or port at the start of a scan path, through buffers only."""
    for _ in range(32):
        if net not in drivers:
            return ("port", net)
        name, master = drivers[net]
        if master.startswith("SDFH"):
            return ("flop", name)
        if not re.match(r"(BUF|HB)", master):
            raise SystemExit(f"scan path through {master} {name}: only buffers are expected")
        net = cells[name][1]["A"]
    raise SystemExit(f"scan path from {net} is too long")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", required=True, help="patched synthesis netlist")
    parser.add_argument("--layout", required=True, help="released routed netlist")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    layout_text = open(options.layout).read()
    layout = read_cells(layout_text)
    layout_drivers = drivers_of(layout)

    # RELEASED CHAINS
    scan_master = {}
    predecessor = {}
    for name, (master, pins, _) in layout.items():
        if master.startswith("SDFH"):
            scan_master[name] = master
            predecessor[name] = chain_source(pins["SI"], layout_drivers, layout)
    chain_end = {}
    for port in re.findall(r"\bscan_out\[\d+\]", layout_text):
        if port in layout_drivers:
            source = chain_source(port, layout_drivers, layout)
            if source[0] == "flop":
                chain_end[port] = source[1]

    synth_text = open(options.synth).read()
    synth = read_cells(synth_text)
    synth_qn = {name: pins["QN"] for name, (master, pins, _) in synth.items() if master.startswith("DFFHQN")}

    missing = sorted(set(scan_master) - set(synth_qn))
    if missing:
        raise SystemExit(f"{len(missing)} released scan flops are not in the patched netlist, e.g. {missing[:3]}")

    # REWRITE
    edits = []
    for name, (master, pins, span) in synth.items():
        if name in scan_master:
            kind, source = predecessor[name]
            scan_in = synth_qn[source] if kind == "flop" else source
            body = ",\n    ".join(f".{pin}({net})" for pin, net in pins.items())
            text = (f"  {scan_master[name]} {escaped(name)} (\n    {body},\n"
                    f"    .SE({options.scan_enable}),\n    .SI({scan_in})\n  );\n")
            edits.append((span, text))
        elif "Y" in pins and pins["Y"] in chain_end:
            # Synthesis ties the unstitched outputs low through port buffers.
            port = pins["Y"]
            if not master.startswith("BUF"):
                raise SystemExit(f"{port} is driven by {master} in the patched netlist")
            text = f"  {master} {escaped(name)} (\n    .A({synth_qn[chain_end[port]]}),\n    .Y({port})\n  );\n"
            edits.append((span, text))

    # Gates of the patched synthesis are renamed, so that none pairs by chance with a released gate
    # of the same generated name.
    for name, (master, pins, span) in synth.items():
        if not re.fullmatch(r"_\d+_", name):
            continue
        if any(span == edit[0] for edit in edits):
            continue
        old = synth_text[span[0]:span[1]]
        edits.append((span, old.replace(escaped(name).strip(), escaped("synth_" + name).strip(), 1)))

    out = []
    position = 0
    for (start, end), text in sorted(edits):
        out.append(synth_text[position:start])
        out.append(text)
        position = end
    out.append(synth_text[position:])
    open(options.out, "w").write("".join(out))

    flops_new = sorted(set(synth_qn) - set(scan_master))
    print(f"target: {len(scan_master)} released scan flops given their masters and chains, "
          f"{len(chain_end)} scan outputs driven, {len(flops_new)} new flops")
    for name in flops_new:
        print(f"target: new flop {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
