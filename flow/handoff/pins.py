#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

from ports import HandoffError, bit_key, compress, match_bits, read_ports, read_text

TOP_GROUPS = [
    ('read_channel', ['rc_*']),
    ('detector', ['det_*']),
    ('buffer_manager', ['ldpc_s_*']),
    ('ldpc_decoder', ['ldpc_n_*']),
    ('fabric', ['ahb_*']),
    ('test_clocks_resets', ['scan_*', 'clk', 'hclk', 'rst_n', 'hresetn']),
]

COLUMNS = ['pin', 'direction', 'edge', 'layer', 'offset_um', 'width_along_edge_um']

# (x, y) to (x', y') for each DEF orientation
TRANSFORMS = {
    'N': lambda x, y: (x, y), 'W': lambda x, y: (-y, x), 'S': lambda x, y: (-x, -y), 'E': lambda x, y: (y, -x),
    'FN': lambda x, y: (-x, y), 'FW': lambda x, y: (y, x), 'FS': lambda x, y: (x, -y), 'FE': lambda x, y: (-y, -x),
}


# DEF PINS
def read_def(path, design):
    text = read_text(path)
    found = re.search(r'^DESIGN (\S+) ;', text, re.M)
    if not found or found.group(1) != design:
        raise HandoffError(f'{path}: not a DEF of {design}')
    units = re.search(r'^UNITS DISTANCE MICRONS (\d+) ;', text, re.M)
    area = re.search(r'^DIEAREA ((?:\( -?\d+ -?\d+ \) ?)+);', text, re.M)
    if not units or not area:
        raise HandoffError(f'{path}: no UNITS or DIEAREA')
    corners = [(int(x), int(y)) for x, y in re.findall(r'\( (-?\d+) (-?\d+) \)', area.group(1))]
    if len(corners) != 2:
        raise HandoffError(f'{path}: the die is not a rectangle given by two corners')
    (x0, y0), (x1, y1) = corners
    die = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))

    body = re.search(r'^PINS \d+ ;\n(.*?)^END PINS', text, re.M | re.S)
    if not body:
        raise HandoffError(f'{path}: no PINS section')
    pins = {}
    for item in re.findall(r'^\s*- (.*?);\s*$', body.group(1), re.M | re.S):
        name = item.split()[0]
        if '+ SPECIAL' in item:
            continue
        direction = re.search(r'\+ DIRECTION (\S+)', item)
        pins[name] = {'direction': direction.group(1).lower() if direction else '', 'shapes': shapes(path, name, item)}
    return float(units.group(1)), die, pins


def shapes(path, name, item):
    """Every rectangle of the pin in die coordinates, as (layer, x0, y0, x1, y1)."""
    ports = item.split('+ PORT')[1:] if '+ PORT' in item else [item]
    found = []
    for port in ports:
        if re.search(r'\+ (POLYGON|VIA)\b', port):
            raise HandoffError(f'{path}: pin {name} has a polygon or via shape, which is not read here')
        place = re.search(r'\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)', port)
        if not place:
            raise HandoffError(f'{path}: pin {name} is not placed')
        _, px, py, orient = place.groups()
        if orient not in TRANSFORMS:
            raise HandoffError(f'{path}: pin {name} has the orientation {orient}, which is not read here')
        layers = re.findall(r'\+ LAYER (\S+)(?: MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', port)
        if len(layers) != port.count('+ LAYER'):
            raise HandoffError(f'{path}: pin {name} has a layer shape that is not read here')
        for layer, *numbers in layers:
            ax, ay, bx, by = map(int, numbers)
            points = [TRANSFORMS[orient](ax, ay), TRANSFORMS[orient](bx, by)]
            xs = [int(px) + x for x, _ in points]
            ys = [int(py) + y for _, y in points]
            found.append((layer, min(xs), min(ys), max(xs), max(ys)))
    if not found:
        raise HandoffError(f'{path}: pin {name} has no shape')
    return found


# EDGES
def edge_row(path, unit, die, name, pin):
    left, bottom, right, top = die
    on_edge = []
    for layer, x0, y0, x1, y1 in pin['shapes']:
        edges = [edge for edge, hit in (('west', x0 == left), ('east', x1 == right),
                                        ('south', y0 == bottom), ('north', y1 == top)) if hit]
        if x0 < left or y0 < bottom or x1 > right or y1 > top:
            raise HandoffError(f'{path}: pin {name} has a shape outside the die')
        if len(edges) > 1:
            raise HandoffError(f'{path}: pin {name} sits in a corner of the die ({" and ".join(edges)})')
        if edges:
            on_edge.append((edges[0], layer, x0, y0, x1, y1))
    if not on_edge:
        raise HandoffError(f'{path}: pin {name} is not on a die edge')
    if len(on_edge) > 1:
        raise HandoffError(f'{path}: pin {name} has {len(on_edge)} shapes on the die edge, one is expected')

    edge, layer, x0, y0, x1, y1 = on_edge[0]
    if edge in ('north', 'south'):
        offset, width = (x0 + x1) / 2 - left, x1 - x0
    else:
        offset, width = (y0 + y1) / 2 - bottom, y1 - y0
    return {'pin': name, 'direction': pin['direction'], 'edge': edge, 'layer': layer,
            'offset_um': f'{offset / unit:.3f}', 'width_along_edge_um': f'{width / unit:.3f}'}


def natural(name):
    base, index = bit_key(name)
    return (base, -1 if index is None else index)


def group_rows(path, unit, die, pins, ports, level, patterns):
    expected = []
    for pattern in patterns:
        found = match_bits(ports, pattern)
        if not found:
            raise HandoffError(f'{level}: no port matches {pattern}')
        expected.extend(bit for bit in found if bit not in expected)

    direction = {bit: port.direction for port in ports for bit in port.bits}
    missing = [bit for bit in expected if bit not in pins]
    if missing:
        raise HandoffError(f'{path}: pins missing: {compress(missing, ports)}')
    rows = []
    for bit in expected:
        if pins[bit]['direction'] != direction[bit]:
            raise HandoffError(f'{path}: pin {bit} is an {pins[bit]["direction"] or "undirected pin"} '
                               f'but the netlist has an {direction[bit]}')
        rows.append(edge_row(path, unit, die, bit, pins[bit]))
    order = ['north', 'east', 'south', 'west']
    rows.sort(key=lambda row: (order.index(row['edge']), float(row['offset_um']), natural(row['pin'])))
    return rows


def write_csv(path, rows):
    with open(path, 'w', newline='') as handle:
        writer = csv.DictWriter(handle, fieldnames=COLUMNS, lineterminator='\n')
        writer.writeheader()
        writer.writerows(rows)


def level_files(def_path, netlist, design, groups):
    unit, die, pins = read_def(def_path, design)
    ports = read_ports(netlist, design)
    known = {bit for port in ports for bit in port.bits}
    extra = sorted(set(pins) - known)
    if extra:
        raise HandoffError(f'{def_path}: pins that {netlist} does not have: {" ".join(extra[:8])}')

    files = {}
    grouped = set()
    for group, patterns in groups:
        rows = group_rows(def_path, unit, die, pins, ports, design, patterns)
        grouped.update(row['pin'] for row in rows)
        files[f'{design}_{group}.csv' if group else f'{design}.csv'] = rows
    loose = sorted(known - grouped)
    if loose:
        raise HandoffError(f'{design}: ports in no pin file: {compress(loose, ports)}')
    return files


def main():
    parser = argparse.ArgumentParser(description='Pin-order files of both levels from their routed DEFs.')
    parser.add_argument('--top-def', required=True)
    parser.add_argument('--top-netlist', required=True, help='netlist (.v) of rcb_top, for its port list')
    parser.add_argument('--bank-def', required=True)
    parser.add_argument('--bank-netlist', required=True, help='netlist (.v) of rcb_bank, for its port list')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    try:
        files = level_files(args.top_def, args.top_netlist, 'rcb_top', TOP_GROUPS)
        files.update(level_files(args.bank_def, args.bank_netlist, 'rcb_bank', [('', ['*'])]))
    except HandoffError as error:
        print(f'pins: FAIL: {error}', file=sys.stderr)
        return 1

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name, rows in files.items():
        write_csv(out / name, rows)
        edges = sorted({row['edge'] for row in rows})
        print(f'pins: {name} {len(rows)} pins on {" ".join(edges)}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
