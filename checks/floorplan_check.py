#!/usr/bin/env python3
"""Hold a placed level and its flow settings to the floorplan and scan targets."""
import argparse
import fnmatch
import glob
import gzip
import os
import re
import shlex
import sys
from collections import defaultdict

SCAN_FLOP = re.compile(r'^SDFH')
PASS_CELL = re.compile(r'^(BUF|INV|HB|CKINV)')
SYNC_FIRST = '*sync.stage1*'


# READERS
def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            macro = None
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == 'MACRO':
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == 'SIZE':
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def statements(text, section):
    match = re.search(rf'^{section}\b.*?;(.*?)^END {section}', text, re.S | re.M)
    if not match:
        return []
    return [item.strip() for item in re.split(r';\s*\n', match.group(1)) if item.strip().startswith('-')]


class Def:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.unit = float(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
        box = [float(v) / self.unit for v in re.search(r'DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)', text).groups()]
        self.die = tuple(box)
        self.rows = []
        for row in re.finditer(r'^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)', text, re.M):
            x, y, nx, ny, sx, sy = (float(v) for v in row.groups())
            self.rows.append((x / self.unit, y / self.unit, (x + nx * sx) / self.unit, y / self.unit + 0.27))
        self.components = {}
        for item in statements(text, 'COMPONENTS'):
            words = item.split()
            place = re.search(r'\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)', item)
            name = words[1].replace('\\', '')
            status, x, y, orient = place.groups() if place else ('UNPLACED', 0, 0, 'N')
            self.components[name] = {'master': words[2], 'status': status, 'x': float(x) / self.unit,
                                     'y': float(y) / self.unit, 'orient': orient}
        self.pins = {}
        for item in statements(text, 'PINS'):
            name = item.split()[1].replace('\\', '')
            layer = re.search(r'LAYER (\S+)', item)
            place = re.search(r'(PLACED|FIXED|FIRM) \( (\S+) (\S+) \)', item)
            use = re.search(r'\+ USE (\S+)', item)
            self.pins[name] = {'layer': layer.group(1) if layer else None,
                               'status': place.group(1) if place else 'UNPLACED',
                               'x': float(place.group(2)) / self.unit if place else None,
                               'y': float(place.group(3)) / self.unit if place else None,
                               'use': use.group(1) if use else 'SIGNAL'}
        self.blockages = []
        for item in statements(text, 'BLOCKAGES'):
            partial = re.search(r'PARTIAL (\S+)', item)
            rect = re.search(r'RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)', item)
            if 'PLACEMENT' in item and rect:
                self.blockages.append((float(partial.group(1)) if partial else 100.0,
                                       tuple(float(v) / self.unit for v in rect.groups())))
        self.nets = {}
        self.net_of = {}
        self.routed_layers = defaultdict(set)
        for item in statements(text, 'NETS'):
            name = item.split()[1].replace('\\', '')
            head = item.split('+')[0]
            terms = [(inst.replace('\\', ''), pin) for inst, pin in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head)]
            self.nets[name] = terms
            for term in terms:
                self.net_of[term] = name
            for layer in re.findall(r'(?:ROUTED|NEW) (M\d+)', item):
                self.routed_layers[layer].add(name)

    def box(self, name, sizes):
        part = self.components[name]
        width, height = sizes[part['master']]
        if part['orient'] in ('E', 'W', 'FE', 'FW'):
            width, height = height, width
        return (part['x'], part['y'], part['x'] + width, part['y'] + height)


ORIENT = {'N': 'R0', 'S': 'R180', 'FN': 'MY', 'FS': 'MX', 'E': 'R270', 'W': 'R90', 'FE': 'MYR90', 'FW': 'MXR90'}


# CHECKS
class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, text):
        print(('pass  ' if ok else 'FAIL  ') + text)
        if not ok:
            self.failures += 1


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def core_box(design):
    return (min(r[0] for r in design.rows), min(r[1] for r in design.rows),
            max(r[2] for r in design.rows), max(r[3] for r in design.rows))


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def macros(design, sizes, master):
    found = sorted((name for name, part in design.components.items() if part['master'] == master),
                   key=lambda name: design.components[name]['x'])
    return [(name, design.box(name, sizes), ORIENT[design.components[name]['orient']]) for name in found]


def check_utilization(design, sizes, report, low, high):
    core = core_box(design)
    used = 0.0
    for name, part in design.components.items():
        width, height = sizes.get(part['master'], (0.0, 0.0))
        if part['master'].startswith(('FILLER', 'DECAP')):
            continue
        used += width * height
    utilization = 100.0 * used / area(core)
    report.check(low <= utilization <= high, f'utilization {utilization:.1f}% of the core, target {low} to {high}%')
    return utilization


def check_halos(design, sizes, report, halo):
    blocks = [(name, design.box(name, sizes)) for name, part in design.components.items()
              if part['master'] in sizes and part['master'].startswith(('fakeram', 'rcb_'))]
    intruders = []
    for name, part in design.components.items():
        if part['master'].startswith(('fakeram', 'rcb_', 'TAPCELL')) or part['status'] == 'UNPLACED':
            continue
        box = design.box(name, sizes)
        for block, block_box in blocks:
            if overlap(box, grow(block_box, halo - 0.01)):
                intruders.append(f'{name} in the halo of {block}')
    report.check(not intruders, f'no cell within {halo} um of a macro ({len(intruders)} found)'
                 + (': ' + '; '.join(intruders[:3]) if intruders else ''))
    rows_in = [block for block, box in blocks
               if any(overlap(row, grow(box, halo - 0.01)) for row in design.rows)]
    report.check(not rows_in, 'rows stop at every macro halo' + (f': {rows_in[:3]}' if rows_in else ''))


def pin_edge(box, orient):
    return 'east' if orient == 'MY' else 'west'


def check_pin_strips(design, sizes, report, names):
    missing = []
    for name, box, orient in names:
        edge = pin_edge(box, orient)
        found = False
        for density, rect in design.blockages:
            if density > 60 or rect[1] > box[1] + 1 or rect[3] < box[3] - 1:
                continue
            if edge == 'west' and box[0] - 8 <= rect[2] <= box[0]:
                found = True
            if edge == 'east' and box[2] <= rect[0] <= box[2] + 8:
                found = True
        if not found:
            missing.append(name)
    report.check(not missing, 'a half-density strip for hold buffers along every macro pin edge'
                 + (f': missing at {missing}' if missing else ''))


# SCAN CHAINS
def driver_inputs(design):
    """Loads of each net, as (instance, pin)."""
    return design.nets


def follow(design, net, wanted, seen):
    """Pins of the kind wanted that the net reaches through buffers and inverters."""
    found = []
    for inst, pin in design.nets.get(net, []):
        if inst == 'PIN':
            continue
        master = design.components.get(inst, {}).get('master', '')
        if wanted(inst, pin, master):
            found.append((inst, pin))
        elif PASS_CELL.match(master) and pin == 'A':
            out = design.net_of.get((inst, 'Y'))
            if out and out not in seen:
                seen.add(out)
                found += follow(design, out, wanted, seen)
    return found


def port_reached(design, net, port, seen):
    if ('PIN', port) in design.nets.get(net, []):
        return True
    for inst, pin in design.nets.get(net, []):
        master = design.components.get(inst, {}).get('master', '')
        if PASS_CELL.match(master) and pin == 'A':
            out = design.net_of.get((inst, 'Y'))
            if out and out not in seen:
                seen.add(out)
                if port_reached(design, out, port, seen):
                    return True
    return False


def clock_root(design, inst, memo):
    net = design.net_of.get((inst, 'CLK'))
    for _ in range(64):
        if net is None:
            return None
        if net in memo:
            return memo[net]
        driver = None
        for term in design.nets.get(net, []):
            if term[0] == 'PIN':
                memo[net] = term[1]
                return term[1]
            master = design.components.get(term[0], {}).get('master', '')
            if (term[1] == 'Y' and PASS_CELL.match(master)) or (term[1] == 'GCLK' and master.startswith('ICG')):
                driver = term
        if driver is None:
            return None
        net = design.net_of.get((driver[0], 'CLK' if driver[1] == 'GCLK' else 'A'))
    return None


def trace_chain(design, scan_in, scan_out):
    net = design.net_of.get(('PIN', scan_in))
    chain = []
    for _ in range(100000):
        if net is None:
            return chain, False
        if port_reached(design, net, scan_out, {net}):
            return chain, True
        loads = follow(design, net, lambda inst, pin, master: pin == 'SI' and SCAN_FLOP.match(master), {net})
        if len(loads) != 1:
            return chain, False
        inst = loads[0][0]
        chain.append(inst)
        net = design.net_of.get((inst, 'QN'))
    return chain, False


def check_chains(design, report, chains, passes):
    memo = {}
    flops = {name for name, part in design.components.items() if SCAN_FLOP.match(part['master'])}
    on_chain = defaultdict(int)
    lengths = defaultdict(list)
    for scan_in, scan_out, clock in chains:
        chain, closed = trace_chain(design, scan_in, scan_out)
        report.check(closed and chain, f'chain {scan_in} to {scan_out} is closed, {len(chain)} flops')
        roots = {clock_root(design, inst, memo) for inst in chain}
        report.check(roots == {clock}, f'chain {scan_in} holds only {clock} flops (found {sorted(map(str, roots))})')
        if chain:
            report.check(not fnmatch.fnmatch(chain[-1], SYNC_FIRST),
                         f'chain {scan_in} ends on {chain[-1]}, no synchronizer first stage')
        for inst in chain:
            on_chain[inst] += 1
        lengths[clock].append(len(chain))
    twice = [inst for inst, count in on_chain.items() if count > 1]
    report.check(not twice, f'no flop on two chains ({len(twice)} found)')
    spares = {name for name in flops if name.startswith('spare_')}
    left = sorted(flops - spares - set(on_chain))
    report.check(not left, f'every scan flop on a chain ({len(left)} left off' + (f', such as {left[:3]})' if left else ')'))
    if spares:
        report.check(not spares & set(on_chain), f'the {len(spares)} spare flops stay off the chains')
    for clock, counts in lengths.items():
        report.check(max(counts) - min(counts) <= max(2, 0.02 * max(counts)),
                     f'{clock} chains balanced, lengths {counts}')
    resets = [name for name, part in design.components.items() if part['master'].startswith('DFFASR')]
    report.check(not any(name in on_chain for name in resets),
                 f'the {len(resets)} reset synchronizer first stages stay off the chains')
    unswapped = sorted(name for name, part in design.components.items()
                       if part['master'].startswith(('DFFHQN', 'DFFHQx')))
    report.check(not unswapped, f'every plain flop swapped for a scan flop ({len(unswapped)} left)')
    for scan_in, inst_pin, scan_out, inst_out in passes:
        net = design.net_of.get(('PIN', scan_in))
        reaches = net is not None and follow(design, net, lambda inst, pin, master: (inst, pin) == inst_pin, {net})
        out_net = design.net_of.get(inst_out)
        returns = out_net is not None and port_reached(design, out_net, scan_out, {out_net})
        report.check(bool(reaches) and returns, f'{scan_in} reaches {"/".join(inst_pin)} and {"/".join(inst_out)} reaches {scan_out}')


# PIN ORDER
# The stated orders: each row is one edge and layer, its pins in ascending coordinate along the edge,
# groups in order, each bus lowest bit first, with a fixed pitch inside a group.
BANK_ROW = [
    ['wr_valid', 'wr_first', 'wr_drop', 'wr_seg', 'wr_data'],
    ['dec_req', 'dec_addr', 'dec_rvalid', 'dec_rdata'],
    ['rec_req', 'rec_we', 'rec_addr', 'rec_wdata', 'rec_rvalid', 'rec_rdata'],
    ['drn_valid', 'drn_addr', 'drn_field', 'drn_data'],
    ['abort', 'seg_done', 'idle', 'sat_event', 'floor_event', 'cfg_tap0', 'cfg_tap1', 'cfg_tap2', 'cfg_leak',
     'cfg_vref', 'cfg_det_floor', 'cfg_cov11', 'cfg_cov22', 'cfg_cov12'],
    ['scan_en', 'scan_mode'] + [f'{port}[{chain}]' for chain in range(4) for port in ('scan_in', 'scan_out')],
    ['clk', 'rst_n'],
]
REGISTER_BUS = ['ahb_hsel', 'ahb_htrans', 'ahb_hwrite', 'ahb_hsize', 'ahb_hready', 'ahb_haddr', 'ahb_hwdata',
                'ahb_hreadyout', 'ahb_hresp', 'ahb_hrdata']
TOP_ROWS = {
    'west': ('M4', 0.144, [['rc_valid', 'rc_seg_start', 'rc_data']]),
    'east': ('M4', 0.144, [['det_soft_valid', 'det_soft_data'], ['det_drain_req', 'det_dec_valid', 'det_dec_data']]),
    'north': ('M5', 0.096, [['scan_en', 'scan_mode'] + [f'{port}[{chain}]' for chain in range(20) for port in ('scan_in', 'scan_out')],
                            ['hclk', 'hresetn', 'rst_n', 'clk'], REGISTER_BUS, ['ldpc_n_ctrl', 'ldpc_n_data']]),
    'south': ('M5', 0.096, [['ldpc_s_ctrl', 'ldpc_s_data']]),
}


def bit_index(name):
    match = re.search(r'\[(\d+)\]$', name)
    return int(match.group(1)) if match else -1


def expand(design, group):
    """Pin names of a group in the stated order, a bus lowest bit first."""
    names = []
    for item in group:
        if item in design.pins:
            names.append(item)
            continue
        bits = sorted((name for name in design.pins if re.fullmatch(re.escape(item) + r'\[\d+\]', name)), key=bit_index)
        names += bits if bits else [item]
    return names


def edge_of(design, pin):
    die = design.die
    if pin['x'] is None:
        return None
    gaps = {'west': abs(pin['x'] - die[0]), 'east': abs(pin['x'] - die[2]),
            'south': abs(pin['y'] - die[1]), 'north': abs(pin['y'] - die[3])}
    edge = min(gaps, key=gaps.get)
    return edge if gaps[edge] < 0.5 else None


def along(pin, edge):
    return pin['x'] if edge in ('north', 'south') else pin['y']


def check_row(design, report, edge, layer, pitch, groups, label):
    """The row's pins on their edge and layer, fixed, in the stated order, at the pitch inside groups."""
    expected = [expand(design, group) for group in groups]
    names = [name for group in expected for name in group]
    missing = [name for name in names if name not in design.pins]
    report.check(not missing, f'{label}: all {len(names)} pins exist' + (f' ({len(missing)} missing, such as {missing[:3]})' if missing else ''))
    if missing:
        return
    wrong = [name for name in names if edge_of(design, design.pins[name]) != edge or design.pins[name]['layer'] != layer]
    report.check(not wrong, f'{label}: every pin on the {edge} edge on {layer}' + (f' ({len(wrong)} not, such as {wrong[:3]})' if wrong else ''))
    loose = [name for name in names if design.pins[name]['status'] != 'FIXED']
    report.check(not loose, f'{label}: every pin fixed' + (f' ({len(loose)} not, such as {loose[:3]})' if loose else ''))
    placed = sorted(names, key=lambda name: along(design.pins[name], edge))
    out_of_order = [(want, got) for want, got in zip(names, placed) if want != got]
    report.check(not out_of_order, f'{label}: pins in the stated order along the edge'
                 + (f' ({len(out_of_order)} out of place, first: {out_of_order[0][0]} where {out_of_order[0][1]} is)' if out_of_order else ''))
    steps = []
    for group in expected:
        for first, second in zip(group, group[1:]):
            step = along(design.pins[second], edge) - along(design.pins[first], edge)
            if abs(step - pitch) > 0.001:
                steps.append(f'{first} to {second} {step:.3f}')
    report.check(not steps, f'{label}: {pitch} um between neighbours inside each group' + (f' ({len(steps)} not, such as {steps[:2]})' if steps else ''))
    starts = [along(design.pins[group[0]], edge) for group in expected]
    ends = [along(design.pins[group[-1]], edge) for group in expected]
    return min(starts), max(ends)


def check_bank_pin_order(design, report):
    check_row(design, report, 'east', 'M4', 0.144, BANK_ROW, 'bank pin order')
    first = expand(design, BANK_ROW[0])[0]
    report.check(first in design.pins and design.pins[first]['y'] is not None and design.pins[first]['y'] < 5.0,
                 f'bank pin order starts at the centre line side with {first}')


def check_top_pin_order(design, report, channel):
    spans = {}
    for edge, (layer, pitch, groups) in TOP_ROWS.items():
        spans[edge] = check_row(design, report, edge, layer, pitch, groups, f'{edge} pin order')
    middle = (channel[0] + channel[1]) / 2
    for edge in ('west', 'east'):
        if spans[edge]:
            low, high = spans[edge]
            report.check(channel[0] <= low and high <= channel[1] and abs((low + high) / 2 - middle) <= 0.5,
                         f'{edge} row {low:.3f} to {high:.3f} um, centred in the channel {channel[0]:.3f} to {channel[1]:.3f}')
    misaligned = []
    for bus in ('ctrl', 'data'):
        for name in expand(design, [f'ldpc_n_{bus}']):
            south = name.replace('ldpc_n_', 'ldpc_s_')
            north_pin, south_pin = design.pins.get(name), design.pins.get(south)
            if not north_pin or not south_pin or north_pin['x'] is None or south_pin['x'] is None \
                    or abs(north_pin['x'] - south_pin['x']) > 0.048 or north_pin['layer'] != south_pin['layer']:
                misaligned.append(south)
    report.check(not misaligned, f'ldpc_s bits at the x and on the layer of their ldpc_n bits, within one track'
                 + (f' ({len(misaligned)} not, such as {misaligned[:3]})' if misaligned else ''))


# SETTINGS
def read(path):
    with open(path) as handle:
        return handle.read()


def check_setting(report, path, pattern, text):
    report.check(re.search(pattern, read(path), re.M) is not None, f'{os.path.basename(path)}: {text}')


def script_number(path, name):
    match = re.search(rf'^set {name} (-?\d+(?:\.\d+)?)$', read(path), re.M)
    if not match:
        raise ValueError(f'{path} sets no {name}')
    return float(match.group(1))


def build_settings(text):
    """NAME=value words as make passes them to a layout stage."""
    return dict(word.split('=', 1) for word in shlex.split(text or '') if '=' in word)


def check_routing(design, report, top_layer):
    limit = int(top_layer[1:])
    above = sorted(layer for layer in design.routed_layers if int(layer[1:]) > limit)
    if design.routed_layers:
        report.check(not above, f'no signal wire above {top_layer} (found on {above})')
    high_pins = sorted({pin['layer'] for pin in design.pins.values()
                        if pin['use'] == 'SIGNAL' and pin['layer'] and int(pin['layer'][1:]) > limit})
    report.check(not high_pins, f'no signal pin above {top_layer} (found {high_pins})')


# LEVELS
def check_bank(design, sizes, report, flow, settings):
    die = design.die
    core = core_box(design)
    width, height = die[2] - die[0], die[3] - die[1]
    if 'BANK_OUTLINE_UM' in settings:
        wanted = [float(value) for value in settings['BANK_OUTLINE_UM'].split()]
        if len(wanted) != 2:
            raise ValueError(f'BANK_OUTLINE_UM is not a width and a height: {settings["BANK_OUTLINE_UM"]}')
        report.check(abs(width - wanted[0]) <= 0.005 and abs(height - wanted[1]) <= 0.005,
                     f'outline {width:.2f} x {height:.2f} um, aspect {width / height:.3f}, '
                     f'as BANK_OUTLINE_UM sets it ({wanted[0]:.2f} x {wanted[1]:.2f})')
    else:
        aspect = script_number(f'{flow}/floorplan.tcl', 'aspect')
        report.check(abs(width / height - aspect) <= 0.02,
                     f'outline {width:.2f} x {height:.2f} um, aspect {width / height:.3f}, target {aspect:g}')
    check_setting(report, f'{flow}/floorplan.tcl', r'^set utilization 0\.52$', 'outline set at 52% utilization of the synthesized netlist')
    check_utilization(design, sizes, report, 50.0, 60.0)

    # The sum memory is 512 bits wide in all: four 256 x 128 macros, or two 256 x 256.
    sum_macro = settings.get('SUM_MACRO', 'fakeram_256x128')
    pairs = 256 // int(sum_macro.rsplit('x', 1)[1])
    sums = macros(design, sizes, sum_macro)
    segments = macros(design, sizes, 'fakeram7_128x64')
    report.check(len(sums) == 2 * pairs and len(segments) == 2,
                 f'{2 * pairs} {sum_macro} and two segment buffers ({len(sums)}, {len(segments)})')
    report.check(all(orient in ('R0', 'MY') for _, _, orient in sums + segments), 'macros R0 or MY only')
    report.check(all(abs(box[3] - core[3]) <= 1.0 for _, box, _ in sums), 'sum macros along the north edge')
    report.check([orient for _, _, orient in sums] == ['MY', 'R0'] * pairs,
                 f'sum macros in {pairs} pairs whose pin edges face each other ({" ".join(["MY R0"] * pairs)} from the west)')
    gaps = [sums[i + 1][1][0] - sums[i][1][2] for i in range(0, 2 * pairs, 2)] if len(sums) == 2 * pairs else []
    report.check(bool(gaps) and min(gaps) >= 10.0, f'sum logic between the pairs, gaps {[round(g, 1) for g in gaps]} um')
    report.check(len(segments) == 2 and all(abs(box[1] - core[1]) <= 1.0 for _, box, _ in segments)
                 and core[2] - segments[1][1][2] <= 15.0 and segments[1][1][0] - segments[0][1][2] <= 20.0,
                 'segment buffers on the south edge next to the pin band')
    report.check([orient for _, _, orient in segments] == ['MY', 'R0'], 'segment buffers face each other')
    check_halos(design, sizes, report, 1.0)
    check_pin_strips(design, sizes, report, sums + segments)

    signals = {name: pin for name, pin in design.pins.items() if pin['use'] == 'SIGNAL'}
    wrong = [name for name, pin in signals.items()
             if pin['x'] is None or abs(pin['x'] - die[2]) > 0.5 or pin['y'] > (die[1] + die[3]) / 2 or pin['layer'] != 'M4']
    report.check(not wrong, f'all {len(signals)} pins on M4 in the south half of the east edge ({len(wrong)} not'
                 + (f', such as {wrong[:3]})' if wrong else ')'))
    check_bank_pin_order(design, report)
    supplies = {pin['layer'] for pin in design.pins.values() if pin['use'] in ('POWER', 'GROUND')}
    report.check(supplies == {'M6'}, f'supply pins on M6 (found {sorted(map(str, supplies))})')

    chains = [(f'scan_in[{i}]', f'scan_out[{i}]', 'clk') for i in range(4)]
    check_chains(design, report, chains, [])

    check_setting(report, f'{flow}/route.tcl', r'set_routing_layers -signal M2-M6 -clock M4-M6', 'signals M2 to M6')
    check_setting(report, f'{flow}/route.tcl', r'-top_routing_layer M6\b', 'detailed route up to M6')
    check_setting(report, f'{flow}/pdn.tcl', r'-layer M1 .*-followpins', 'M1 rails')
    check_setting(report, f'{flow}/pdn.tcl', r'-layer M5 ', 'M5 straps')
    check_setting(report, f'{flow}/pdn.tcl', r'-layer M6 ', 'M6 straps')
    check_setting(report, f'{flow}/pdn.tcl', r'-pins M6', 'supply pins on M6')
    check_setting(report, f'{flow}/floorplan.tcl', r'^tapcell ', 'tap cells')
    check_routing(design, report, 'M6')


def check_top(design, sizes, report, flow):
    die = design.die
    width, height = die[2] - die[0], die[3] - die[1]
    report.check(1.0 <= height / width <= 1.3, f'outline {width:.2f} x {height:.2f} um, aspect {height / width:.3f}, allowed 1.0 to 1.3')
    spine_width = script_number(f'{flow}/floorplan.tcl', 'spine_width')
    channel_width = script_number(f'{flow}/floorplan.tcl', 'channel')
    side_margin = script_number(f'{flow}/floorplan.tcl', 'side_margin')
    banks = {name: (design.box(name, sizes), ORIENT[part['orient']])
             for name, part in design.components.items() if part['master'] == 'rcb_bank'}
    wanted = {'u_bank0': 'R0', 'u_bank1': 'MY', 'u_bank2': 'MX', 'u_bank3': 'R180'}
    report.check({name: orient for name, (box, orient) in banks.items()} == wanted, f'banks 2x2 as {wanted}')
    if len(banks) != 4:
        return
    b0, b1, b2, b3 = (banks[f'u_bank{i}'][0] for i in range(4))
    report.check(b0[0] < b1[0] and b2[0] < b3[0] and b0[1] > b2[1] and b1[1] > b3[1], 'u_bank0 NW, u_bank1 NE, u_bank2 SW, u_bank3 SE')
    bank_width = b0[2] - b0[0]
    expected = 2 * side_margin + 2 * bank_width + spine_width
    report.check(abs(width - expected) <= 0.01,
                 f'die width {width:.2f} um from the bank\'s {bank_width:.2f} um: 2 x {bank_width:.2f} + {spine_width:g} spine '
                 f'+ 2 x {side_margin:g} margin = {expected:.2f}')
    report.check(abs(b0[0] - die[0] - side_margin) <= 0.01 and abs(die[2] - b1[2] - side_margin) <= 0.01,
                 f'banks {b0[0] - die[0]:.2f} and {die[2] - b1[2]:.2f} um in from the west and east edges, target {side_margin:g}')
    channels = [b0[1] - b2[3], b1[1] - b3[3]]
    report.check(all(0 < c <= channel_width for c in channels),
                 f'channels between north and south banks {[round(c, 2) for c in channels]} um, at most {channel_width:g}')
    insets = [die[3] - b0[3], die[3] - b1[3], b2[1] - die[1], b3[1] - die[1]]
    report.check(min(insets) >= 6.0 and max(insets) - min(insets) <= 0.5,
                 f'banks inset {[round(i, 2) for i in insets]} um from the north and south edges, at least 6.5 and alike')
    spine = (b0[2], b1[0])
    report.check(abs(spine[1] - spine[0] - spine_width) <= 1.0, f'spine {spine[1] - spine[0]:.2f} um wide, target {spine_width:g}')
    centre = (die[1] + die[3]) / 2
    decision = macros(design, sizes, 'fakeram7_2048x39')
    record = macros(design, sizes, 'fakeram_256x64')
    report.check(len(decision) == 1 and spine[0] < decision[0][1][0] and decision[0][1][2] < spine[1]
                 and decision[0][1][1] >= centre - 8.0, 'decision memory in the spine, north half')
    report.check(len(record) == 1 and spine[0] < record[0][1][0] and record[0][1][2] < spine[1]
                 and record[0][1][3] <= centre, 'record memory in the spine, south half')
    report.check(all(orient in ('R0', 'MY') for _, _, orient in decision + record), 'memories R0 or MY only')
    check_halos(design, sizes, report, 1.0)
    blocks = sum(area(design.box(name, sizes)) for name, part in design.components.items()
                 if part['master'] == 'rcb_bank' or part['master'].startswith('fakeram'))
    cells = sum(sizes[part['master']][0] * sizes[part['master']][1] for part in design.components.values()
                if part['master'] in sizes and not part['master'].startswith(('rcb_bank', 'fakeram', 'FILLER', 'DECAP')))
    free = area(core_box(design)) - blocks
    report.check(cells / free <= 0.6, f'cells fill {100 * cells / free:.1f}% of the spine and channels, at most 60%')
    for prefix, low, high, end in (('u_ldpc_north.', die[3] - 30.0, die[3], 'north'), ('u_ldpc_south.', die[1], die[1] + 30.0, 'south')):
        cells = [part for name, part in design.components.items() if name.startswith(prefix)]
        away = [part for part in cells if not (low <= part['y'] <= high and spine[0] - 5 <= part['x'] <= spine[1] + 5)]
        report.check(cells and not away, f'{prefix[2:-1]}: {len(cells)} cells within 30 um of the spine\'s {end} end ({len(away)} not)')

    channel = (b2[3], b0[1])

    def placed(patterns, test):
        names = [name for name in design.pins if any(fnmatch.fnmatch(name, p) for p in patterns)]
        wrong = [name for name in names if design.pins[name]['x'] is None or not test(design.pins[name])]
        return names, wrong

    sides = [
        (['rc_*'], 'west edge inside the channel', lambda p: abs(p['x'] - die[0]) < 0.5 and channel[0] <= p['y'] <= channel[1]),
        (['det_*'], 'east edge inside the channel', lambda p: abs(p['x'] - die[2]) < 0.5 and channel[0] <= p['y'] <= channel[1]),
        (['ahb_*', 'ldpc_n_*', 'scan_*', 'clk', 'hclk', 'rst_n', 'hresetn'], 'north edge within the spine',
         lambda p: abs(p['y'] - die[3]) < 0.5 and spine[0] <= p['x'] <= spine[1]),
        (['ldpc_s_*'], 'south edge within the spine', lambda p: abs(p['y'] - die[1]) < 0.5 and spine[0] <= p['x'] <= spine[1]),
    ]
    for patterns, where, test in sides:
        names, wrong = placed(patterns, test)
        report.check(names and not wrong, f'{" ".join(patterns)}: {len(names)} pins on the {where} ({len(wrong)} not)')
    check_top_pin_order(design, report, channel)

    chains = [(f'scan_in[{16 + i}]', f'scan_out[{16 + i}]', 'clk') for i in range(3)] + [('scan_in[19]', 'scan_out[19]', 'hclk')]
    passes = [(f'scan_in[{4 * b + i}]', (f'u_bank{b}', f'scan_in[{i}]'), f'scan_out[{4 * b + i}]', (f'u_bank{b}', f'scan_out[{i}]'))
              for b in range(4) for i in range(4)]
    check_chains(design, report, chains, passes)

    check_setting(report, f'{flow}/route.tcl', r'set_routing_layers -signal M2-M7 -clock M4-M7', 'signals M2 to M7')
    check_setting(report, f'{flow}/route.tcl', r'-top_routing_layer M7\b', 'detailed route up to M7')
    check_setting(report, f'{flow}/pdn.tcl', r'-layer M7 ', 'M7 straps')
    check_setting(report, f'{flow}/pdn.tcl', r'-grid banks -layers \{M6 M7\}', 'M7 straps take the banks\' M6 pins')
    check_setting(report, f'{flow}/pdn.tcl', r'-layer M8 ', 'M8 mesh')
    check_setting(report, f'{flow}/pdn.tcl', r'-layer M9 .*-pitch 25\.0', 'M9 mesh, one strap of each supply every 50 um')
    check_routing(design, report, 'M7')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--level', choices=['bank', 'top'], required=True)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--flow', required=True)
    parser.add_argument('--platform', required=True)
    parser.add_argument('--lef', action='append', default=[])
    parser.add_argument('--settings', default='', help='the bank\'s build settings, NAME=value words')
    args = parser.parse_args()

    lefs = glob.glob(os.path.join(args.platform, 'lef', '*.lef')) + args.lef
    sizes = read_lef_sizes(lefs)
    design = Def(args.def_file)
    report = Report()
    print(f'{args.level}: {args.def_file}')
    try:
        if args.level == 'bank':
            check_bank(design, sizes, report, args.flow, build_settings(args.settings))
        else:
            check_top(design, sizes, report, args.flow)
    except (ValueError, OSError) as error:
        report.check(False, str(error))
    print(f'{report.failures} failed')
    sys.exit(1 if report.failures else 0)


if __name__ == '__main__':
    main()
