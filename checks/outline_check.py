#!/usr/bin/env python3
import argparse
import sys

import layout_files
import netlist
from layout_files import area, layer_number

BANK_UTILIZATION_PCT = 52.0
CHANNEL_MAX_UM = 12.0
BANK_TOP_LAYER = 6
TOP_SIGNAL_LAYER = 7
TOP_SUPPLY_LAYER = 9
BANKS = {'u_bank0': 'R0', 'u_bank1': 'MY', 'u_bank2': 'MX', 'u_bank3': 'R180'}
NOT_COUNTED = ('FILLER', 'DECAP')


class Report:
    def __init__(self):
        self.failures = 0
        self.results = []

    def check(self, ok, text):
        print(('pass  ' if ok else 'FAIL  ') + text)
        self.failures += not ok


# UTILIZATION
def used_area(design, sizes):
    """Standard cells with taps, no fill or decap, plus macros, as sign-off counts utilisation."""
    cells = 0.0
    macros = 0.0
    for name, part in design.components.items():
        master = part['master']
        if master.startswith(NOT_COUNTED):
            continue
        if master not in sizes:
            raise layout_files.LayoutError(f'no LEF size for {master}')
        width, height = sizes[master]
        if master.startswith('fakeram'):
            macros += width * height
        else:
            cells += width * height
    return cells, macros


def check_bank_utilization(report, bank, lef, synth_path):
    core = bank.core(lef.sites)
    cells, macros = used_area(bank, lef.sizes)
    final = 100.0 * (cells + macros) / area(core)
    text = (f'bank utilization {final:.1f}%: cells with taps ({cells:.0f} um2) and macros ({macros:.0f} um2) '
            f'over the core ({area(core):.0f} um2) of the routed bank, target at least {BANK_UTILIZATION_PCT:.0f}%')
    report.check(final >= BANK_UTILIZATION_PCT, text)
    if synth_path:
        module = netlist.read_module(synth_path, 'rcb_bank')
        missing = sorted({inst.master for inst in module.instances if inst.master not in lef.sizes})
        if missing:
            raise layout_files.LayoutError(f'no LEF size for {missing[:5]}')
        synthesized = sum(lef.sizes[inst.master][0] * lef.sizes[inst.master][1] for inst in module.instances)
        print(f'note  the synthesized netlist fills {100.0 * synthesized / area(core):.1f}% of that core, '
              f'the figure that the floorplan sizes the bank from')
    return final


# OUTLINE
def is_rectangle(points):
    if len(points) != 4:
        return False
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    return len(xs) == 2 and len(ys) == 2 and {(x, y) for x in xs for y in ys} == set(points)


def check_top_outline(report, top, sizes, limits):
    die = top.die
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = height / width
    low, high = limits.aspect
    report.check(is_rectangle(top.outline), f'die outline is a rectangle ({len(top.outline)} corners)')
    report.check(low <= aspect <= high, f'die {width:.2f} x {height:.2f} um, aspect {aspect:.3f}, allowed {low} to {high}')
    if limits.max_width is not None:
        report.check(width <= limits.max_width, f'die width {width:.2f} um, at most {limits.max_width}')
    if limits.max_area is not None:
        report.check(width * height <= limits.max_area, f'die area {width * height:,.0f} um2, at most {limits.max_area:,.0f}')

    found = {name: part['orient'] for name, part in top.components.items() if part['master'] == 'rcb_bank'}
    placed = ', '.join(f'{name} {orient}' for name, orient in sorted(found.items()))
    report.check(found == BANKS, f'banks placed {placed}, expected u_bank0 R0 (NW), u_bank1 MY (NE), u_bank2 MX (SW), u_bank3 R180 (SE)')
    if set(found) != set(BANKS):
        return None
    nw, ne, sw, se = (top.box(name, sizes) for name in BANKS)
    inside = all(die[0] <= box[0] and box[2] <= die[2] and die[1] <= box[1] and box[3] <= die[3] for box in (nw, ne, sw, se))
    report.check(inside, 'every bank lies inside the die')
    aligned = (abs(nw[0] - sw[0]) < 0.01 and abs(ne[0] - se[0]) < 0.01
               and abs(nw[1] - ne[1]) < 0.01 and abs(sw[1] - se[1]) < 0.01)
    report.check(aligned, 'banks in two aligned columns and two aligned rows')
    spine = (max(nw[2], sw[2]), min(ne[0], se[0]))
    centre = (die[0] + die[2]) / 2
    report.check(spine[1] > spine[0] and abs((spine[0] + spine[1]) / 2 - centre) <= 1.0 and nw[1] > sw[3] and ne[1] > se[3],
                 f'2x2 around a central spine: west banks end at {spine[0]:.2f} um, east banks start at {spine[1]:.2f} um '
                 f'({spine[1] - spine[0]:.2f} um of spine), die centre {centre:.2f} um')

    # The spine holds the top's logic and memories. The plain channels are the gaps between the north
    # and south bank of each column.
    channels = {'west': nw[1] - sw[3], 'east': ne[1] - se[3]}
    report.check(all(0 < gap <= CHANNEL_MAX_UM for gap in channels.values()),
                 'channels between north and south banks ' + ', '.join(f'{side} {gap:.2f} um' for side, gap in channels.items())
                 + f', at most {CHANNEL_MAX_UM:.0f}')
    return {'aspect': aspect, 'width': width, 'height': height, 'area': width * height, 'channels': channels}


# LAYERS
def via_layers(name, design, lef):
    if name in design.vias:
        return design.vias[name]
    if name in lef.vias:
        return lef.vias[name]
    raise layout_files.LayoutError(f'{design.path}: via {name} is in neither the DEF nor the LEF')


def highest(layers):
    numbers = [layer_number(layer) for layer in layers if layer_number(layer) is not None]
    return max(numbers) if numbers else 0


def check_layers(report, level, design, lef, signal_limit, supply_limit):
    signal_top = 0
    worst = []
    for name, net in design.net_layers['NETS'].items():
        used = set(net['layers'])
        for via in net['vias']:
            used |= via_layers(via, design, lef)
        top = highest(used)
        signal_top = max(signal_top, top)
        if top > signal_limit:
            worst.append(name)
    pins = [name for name, pin in design.pins.items() if pin['use'] not in ('POWER', 'GROUND')
            and highest(pin['layers']) > signal_limit]
    report.check(not worst and not pins,
                 f'{level}: signal and clock wires up to M{signal_top}, allowed M1 to M{signal_limit} '
                 f'({len(worst)} nets and {len(pins)} pins above)' + (f', such as {(worst + pins)[:3]}' if worst or pins else ''))

    supply_top = 0
    for net in design.net_layers['SPECIALNETS'].values():
        used = set(net['layers'])
        for via in net['vias']:
            used |= via_layers(via, design, lef)
        supply_top = max(supply_top, highest(used))
    supply_pins = {layer for pin in design.pins.values() if pin['use'] in ('POWER', 'GROUND') for layer in pin['layers']}
    supply_top = max(supply_top, highest(supply_pins))
    report.check(0 < supply_top <= supply_limit, f'{level}: supply wires and pins up to M{supply_top}, allowed up to M{supply_limit}')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--bank-def', required=True)
    parser.add_argument('--top-def', required=True)
    parser.add_argument('--bank-synth')
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--aspect', nargs=2, type=float, default=[1.0, 1.3], metavar=('MIN', 'MAX'),
                        help='die height over width')
    parser.add_argument('--max-width', type=float, help='die width in um')
    parser.add_argument('--max-area', type=float, help='die area in um2')
    parser.add_argument('--bank-area', nargs=2, type=float, metavar=('MIN', 'MAX'), help='bank die area in um2')
    args = parser.parse_args()
    report = Report()
    try:
        lef = layout_files.Lef(args.lef)
        bank = layout_files.Def(args.bank_def)
        top = layout_files.Def(args.top_def)
        sizes = dict(lef.sizes)
        bank_size = (bank.die[2] - bank.die[0], bank.die[3] - bank.die[1])
        if 'rcb_bank' in sizes:
            report.check(max(abs(a - b) for a, b in zip(sizes['rcb_bank'], bank_size)) < 0.001,
                         f'bank abstract {sizes["rcb_bank"][0]:.2f} x {sizes["rcb_bank"][1]:.2f} um matches the routed bank')
        sizes['rcb_bank'] = bank_size

        report.check(is_rectangle(bank.outline), f'bank outline is a rectangle, {bank_size[0]:.2f} x {bank_size[1]:.2f} um')
        bank_area = bank_size[0] * bank_size[1]
        if args.bank_area:
            low, high = args.bank_area
            report.check(low <= bank_area <= high, f'bank die area {bank_area:,.0f} um2, allowed {low:,.0f} to {high:,.0f}')
        utilization = check_bank_utilization(report, bank, lef, args.bank_synth)
        outline = check_top_outline(report, top, sizes, args)
        check_layers(report, 'bank', bank, lef, BANK_TOP_LAYER, BANK_TOP_LAYER)
        check_layers(report, 'top', top, lef, TOP_SIGNAL_LAYER, TOP_SUPPLY_LAYER)
    except (layout_files.LayoutError, netlist.NetlistError, OSError) as error:
        print(f'FAIL  {error}')
        report.failures += 1
        outline = None
    if report.failures or outline is None:
        print(f'RESULT outline: {report.failures} failures')
        return 1
    channels = ', '.join(f'{gap:.2f}' for gap in outline['channels'].values())
    figures = [f'bank utilization {utilization:.1f}%']
    if args.bank_area:
        figures.append(f'bank {bank_area:,.0f} um2')
    if args.max_width is not None or args.max_area is not None:
        figures.append(f'die {outline["width"]:.2f} x {outline["height"]:.2f} um, {outline["area"]:,.0f} um2')
    figures += [f'aspect {outline["aspect"]:.3f}', f'channels {channels} um', 'layers held']
    print('RESULT outline: ' + ', '.join(figures))
    return 0


if __name__ == '__main__':
    sys.exit(main())
