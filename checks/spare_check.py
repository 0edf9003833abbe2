#!/usr/bin/env python3
"""Report a level's spare cells and hold them to the kit, the plan's cluster count and reach."""
import argparse
import glob
import gzip
import math
import os
import re
import sys
from collections import Counter, defaultdict

from floorplan_check import Def, Report, clock_root, grow, overlap, read_lef_sizes

FLOP = re.compile(r'^(SDF|DFF)')
TIE = re.compile(r'^TIE(LO|HI)')
SPARE = 'spare_'


# READERS
def read_kit(path):
    kit = {}
    with open(path) as handle:
        for line in handle:
            words = line.split('#')[0].split()
            if not words:
                continue
            cell, grid, control = words
            short = re.sub(r'_ASAP7_75t_.*$', '', cell)
            kit[short] = {'cell': cell, 'grid': int(grid), 'control': int(control)}
    return kit


def read_lef_pins(paths):
    """Signal pins of every macro with their direction."""
    pins = defaultdict(dict)
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        for macro in re.finditer(r'^MACRO (\S+)(.*?)^END \1', text, re.M | re.S):
            for pin in re.finditer(r'^\s*PIN (\S+)(.*?)^\s*END \1', macro.group(2), re.M | re.S):
                use = re.search(r'USE (\S+) ;', pin.group(2))
                if use and use.group(1) in ('POWER', 'GROUND'):
                    continue
                direction = re.search(r'DIRECTION (\S+) ;', pin.group(2))
                pins[macro.group(1)][pin.group(1)] = direction.group(1) if direction else 'INPUT'
    return pins


def read_used(path, spares, report):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        report.check(False, f'used spares not read: {error}')
        return set()
    names = []
    wrong = []
    for number, line in enumerate(lines, 1):
        words = line.split('#')[0].split()
        if not words:
            continue
        name = words[0]
        if len(words) > 1:
            wrong.append(f'line {number} is not one name: {line.strip()}')
        elif name not in spares:
            wrong.append(f'line {number}: {name} is not a spare')
        elif spares[name][1] == 'tie':
            wrong.append(f'line {number}: {name} is a tie cell')
        elif name in names:
            wrong.append(f'line {number}: {name} again')
        else:
            names.append(name)
    report.check(not wrong, f'{len(names)} used spares listed in {path} ({len(wrong)} wrong)'
                 + (f': {wrong[:5]}' if wrong else ''))
    return set(names)


# SPARES
def spares_of(design, kit):
    """Spare cells by cluster: name -> (cluster, short name)."""
    shorts = '|'.join(sorted(kit, key=len, reverse=True) + ['tie'])
    pattern = re.compile(rf'^{SPARE}(.+)_({shorts})_(\d+)$')
    found = {}
    strays = []
    for name in design.components:
        if not name.startswith(SPARE):
            continue
        match = pattern.match(name)
        if match:
            found[name] = (match.group(1), match.group(2))
        else:
            strays.append(name)
    return found, strays


def kind_of(cluster):
    return 'grid' if re.match(r'^g\d+_\d+$', cluster) else 'control'


def of_unit(cluster, unit_cluster):
    """A unit's cluster, or the northern one of a unit that the flow split in two."""
    return cluster in (unit_cluster, unit_cluster + '_north')


def report_used(spares, used):
    by_cluster = defaultdict(list)
    for name in used:
        cluster, short = spares[name]
        by_cluster[cluster].append(name[len(f'{SPARE}{cluster}_'):])
    print('used in       kind     cells')
    for cluster in sorted(by_cluster):
        cells = sorted(by_cluster[cluster])
        print(f'{cluster:13s} {kind_of(cluster):8s} {len(cells):5d}  {" ".join(cells)}')


def centre(design, name, sizes):
    box = design.box(name, sizes)
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def check_kit(design, kit, spares, report):
    clusters = defaultdict(Counter)
    for name, (cluster, short) in spares.items():
        clusters[cluster][short] += 1
    wrong = []
    for name, (cluster, short) in spares.items():
        expected = 'TIELOx1_ASAP7_75t_R' if short == 'tie' else kit[short]['cell']
        if design.components[name]['master'] != expected:
            wrong.append(f'{name} is {design.components[name]["master"]}')
    report.check(not wrong, f'every spare has its kit cell (resized or swapped: {len(wrong)})'
                 + (f': {wrong[:5]}' if wrong else ''))
    short_counts = []
    for cluster, counts in sorted(clusters.items()):
        column = kind_of(cluster)
        expected = {short: entry[column] for short, entry in kit.items()}
        expected['tie'] = 2
        if +counts != +Counter(expected):
            missing = Counter(expected) - counts
            extra = counts - Counter(expected)
            short_counts.append(f'{cluster}: missing {dict(missing)}, extra {dict(extra)}')
    report.check(not short_counts, f'every cluster holds its kit ({len(clusters)} clusters)'
                 + (f': {short_counts[:4]}' if short_counts else ''))
    return clusters


def check_against(design, placed, spares, report):
    before = {name: part['master'] for name, part in placed.components.items() if name.startswith(SPARE)}
    after = {name: design.components[name]['master'] for name in spares}
    lost = sorted(set(before) - set(after))
    added = sorted(set(after) - set(before))
    changed = sorted(name for name in set(before) & set(after) if before[name] != after[name])
    report.check(not lost and not added and not changed,
                 f'{len(after)} spares against {len(before)} placed: {len(lost)} lost, {len(added)} added, '
                 f'{len(changed)} resized' + (f' ({(lost + added + changed)[:5]})' if lost or added or changed else ''))


def tie_driven(design, pins, net):
    for inst, term in design.nets[net]:
        master = design.components.get(inst, {}).get('master', '')
        if TIE.match(master) and pins.get(master, {}).get(term) == 'OUTPUT':
            return True
    return False


def check_ties(design, pins, spares, report, clock, clocks, used=None):
    floating = []
    untied = []
    driven = []
    unclocked = []
    leaves = []
    bare = []
    still_tied = []
    idle = []
    for name, (cluster, short) in sorted(spares.items()):
        master = design.components[name]['master']
        if master not in pins:
            floating.append(f'{name}: no pins for {master}')
            continue
        taken = used is not None and name in used
        loads = 0
        for pin, direction in pins[master].items():
            net = design.net_of.get((name, pin))
            if direction == 'OUTPUT':
                if short == 'tie':
                    if net is None or len(design.nets[net]) < 2:
                        if used is None:
                            untied.append(f'{name}/{pin} ties nothing')
                        else:
                            bare.append(name)
                    continue
                if net is not None and len(design.nets[net]) > 1:
                    if taken:
                        loads += 1
                    else:
                        driven.append(f'{name}/{pin} drives {net}')
                continue
            if net is None:
                floating.append(f'{name}/{pin}')
                continue
            if FLOP.match(master) and pin == 'CLK':
                root = clock_root(design, name, {})
                own = [name for unit, name in clocks.items() if of_unit(cluster, unit)]
                if root != (own[0] if own else clock):
                    unclocked.append(f'{name} clocked from {root}')
                else:
                    leaves.append((name, net, root))
                continue
            if taken:
                if tie_driven(design, pins, net):
                    still_tied.append(f'{name}/{pin} on {net}')
                continue
            ties = [inst for inst, term in design.nets[net]
                    if inst.startswith(f'{SPARE}{cluster}_tie_') and TIE.match(design.components[inst]['master'])]
            others = [inst for inst, term in design.nets[net] if not inst.startswith(SPARE)]
            if len(ties) != 1 or others:
                untied.append(f'{name}/{pin} on {net}')
        if taken and not loads:
            idle.append(name)
    scope = '' if used is None else 'unused '
    report.check(not floating, f'no spare input is left open ({len(floating)})' + (f': {floating[:5]}' if floating else ''))
    report.check(not untied, f'every {scope}spare input is tied by its cluster\'s tie cell ({len(untied)} not)'
                 + (f': {untied[:5]}' if untied else ''))
    report.check(not driven, f'every {scope}spare output is free ({len(driven)} drive a net)' + (f': {driven[:5]}' if driven else ''))
    if used is not None:
        report.check(not still_tied, f'every used spare input is off the tie nets ({len(still_tied)} still tied)'
                     + (f': {still_tied[:5]}' if still_tied else ''))
        report.check(not idle, f'every used spare drives a load ({len(idle)} drive none)' + (f': {idle[:5]}' if idle else ''))
        for name in bare:
            print(f'note  tie cell {name} has no load left')
    named = ', '.join(f'{cluster} from {name}' for cluster, name in sorted(clocks.items()))
    report.check(not unclocked, f'every spare flop is clocked from {clock}' + (f', those of {named}' if named else '')
                 + f' ({len(unclocked)} not)' + (f': {unclocked[:5]}' if unclocked else ''))
    return leaves


def report_clocking(design, leaves):
    drivers = Counter()
    sinks = []
    roots = Counter(root for name, net, root in leaves)
    for name, net, root in leaves:
        terms = design.nets[net]
        driver = [design.components.get(inst, {}).get('master', 'port') for inst, pin in terms
                  if pin in ('Y', 'GCLK') or inst == 'PIN']
        drivers[driver[0] if driver else 'none'] += 1
        sinks.append(sum(1 for inst, pin in terms if pin == 'CLK'))
    if sinks:
        print(f'flops: {len(leaves)} on clock leaves of {min(sinks)} to {max(sinks)} sinks ('
              + ', '.join(f'{count} from {root}' for root, count in sorted(roots.items())) + '), driven by '
              + ', '.join(f'{master} {count}' for master, count in sorted(drivers.items())))


def check_places(design, sizes, spares, report, halo, between):
    blocks = [name for name, part in design.components.items()
              if part['master'] in sizes and (part['master'].startswith('fakeram') or part['master'] == between)]
    inside = []
    strips = []
    outside = []
    west, east = -math.inf, math.inf
    if between:
        middle = (design.die[0] + design.die[2]) / 2
        for name in blocks:
            if design.components[name]['master'] != between:
                continue
            box = design.box(name, sizes)
            if box[2] <= middle:
                west = max(west, box[2])
            if box[0] >= middle:
                east = min(east, box[0])
    for name in spares:
        box = design.box(name, sizes)
        if any(overlap(box, grow(design.box(block, sizes), halo)) for block in blocks):
            inside.append(name)
        if any(overlap(box, rect) for density, rect in design.blockages):
            strips.append(name)
        if box[0] < west - 1e-6 or box[2] > east + 1e-6:
            outside.append(name)
    report.check(not inside, f'no spare in a macro or its {halo} um halo ({len(inside)})' + (f': {inside[:5]}' if inside else ''))
    report.check(not strips, f'no spare in a pin strip ({len(design.blockages)} strips read, {len(strips)} spares in them)'
                 + (f': {strips[:5]}' if strips else ''))
    if between:
        report.check(not outside, f'every spare in the spine, {west:.2f} to {east:.2f} um ({len(outside)} outside)'
                     + (f': {outside[:5]}' if outside else ''))


def check_clusters(design, sizes, spares, clusters, report, expected, units, spread):
    kinds = Counter(kind_of(cluster) for cluster in clusters)
    grid, control = expected
    report.check(kinds['grid'] == grid and kinds['control'] == control,
                 f'{kinds["grid"]} grid and {kinds["control"]} control clusters, the plan has {grid} and {control}')
    missing = [unit for unit in units if unit not in clusters]
    report.check(not missing, f'a control cluster for each of {", ".join(units)}' + (f': missing {missing}' if missing else ''))
    members = defaultdict(list)
    for name, (cluster, short) in spares.items():
        members[cluster].append(centre(design, name, sizes))
    widest = (0.0, None)
    print('cluster       kind     x        y       cells  radius')
    for cluster in sorted(members):
        points = members[cluster]
        cx = sum(p[0] for p in points) / len(points)
        cy = sum(p[1] for p in points) / len(points)
        radius = max(math.hypot(p[0] - cx, p[1] - cy) for p in points)
        widest = max(widest, (radius, cluster))
        print(f'{cluster:13s} {kind_of(cluster):8s} {cx:7.2f}  {cy:7.2f}  {len(points):5d}  {radius:5.2f}')
    report.check(widest[0] <= spread, f'every cluster within {spread} um of its centre (widest {widest[1]}, {widest[0]:.2f} um)')


def farthest(places, spots):
    """The place farthest from its nearest spot, as (distance, name)."""
    if not spots:
        return (math.inf, None)
    worst = (0.0, None)
    for name, (x, y) in places:
        nearest = min(math.hypot(x - sx, y - sy) for sx, sy in spots)
        worst = max(worst, (nearest, name))
    return worst


def check_reach(design, sizes, spares, report, prefixes, reach, used=None):
    registers = [name for name, part in design.components.items()
                 if FLOP.match(part['master']) and not name.startswith(SPARE)
                 and any(name.startswith(prefix + '.') for prefix in prefixes)]
    report.check(bool(registers), f'{len(registers)} control registers in {", ".join(prefixes)}')
    if not registers:
        return None, None
    by_short = defaultdict(list)
    unused = defaultdict(list)
    for name, (cluster, short) in spares.items():
        if short != 'tie':
            by_short[short].append(centre(design, name, sizes))
            if used is not None and name not in used:
                unused[short].append(centre(design, name, sizes))
    places = [(name, centre(design, name, sizes)) for name in registers]
    if used is None:
        print('kind        farthest control register to its nearest spare')
    else:
        print('kind        farthest control register to its nearest spare, over all and over unused spares')
    worst_all = 0.0
    worst_unused = 0.0
    for short in sorted(by_short):
        worst = farthest(places, by_short[short])
        worst_all = max(worst_all, worst[0])
        if used is None:
            print(f'{short:11s} {worst[0]:6.1f} um  {worst[1]}')
            report.check(worst[0] <= reach, f'{short} within {reach} um of every control register ({worst[0]:.1f} um)')
            continue
        left = farthest(places, unused[short])
        worst_unused = max(worst_unused, left[0])
        print(f'{short:11s} {worst[0]:6.1f} um  {left[0]:6.1f} um  {left[1]}')
        report.check(left[0] <= reach, f'an unused {short} within {reach} um of every control register '
                     f'({left[0]:.1f} um, {worst[0]:.1f} um over all)')
    return worst_all, worst_unused


def check_clock_reach(design, sizes, spares, report, clocks, reach, used=None):
    """A unit on another clock against its own cluster's flops, the only spares on that clock."""
    for unit, clock in clocks.items():
        cluster = unit.replace('.', '_')
        flops = [name for name, (owner, short) in spares.items()
                 if of_unit(owner, cluster) and FLOP.match(design.components[name]['master'])]
        registers = [name for name, part in design.components.items()
                     if FLOP.match(part['master']) and name.startswith(unit + '.')]
        if not flops or not registers:
            report.check(False, f'{unit}: {len(registers)} registers and {len(flops)} spare flops on {clock}')
            continue
        spots = {flop: centre(design, flop, sizes) for flop in flops}
        places = [(name, centre(design, name, sizes)) for name in registers]
        worst = max((min(math.hypot(x - fx, y - fy) for fx, fy in spots.values()), name) for name, (x, y) in places)
        if used is None:
            report.check(worst[0] <= reach, f'a spare flop on {clock} within {reach} um of every register of {unit} '
                         f'({worst[0]:.1f} um, {worst[1]})')
            continue
        left = farthest(places, [spot for flop, spot in spots.items() if flop not in used])
        report.check(left[0] <= reach, f'an unused spare flop on {clock} within {reach} um of every register of {unit} '
                     f'({left[0]:.1f} um, {left[1]}; {worst[0]:.1f} um over all)')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--level', required=True)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--placed', help='the layout of the stage that made the spares, to count them against')
    parser.add_argument('--kit', required=True)
    parser.add_argument('--platform', required=True)
    parser.add_argument('--lef', action='append', default=[])
    parser.add_argument('--clusters', nargs=2, type=int, required=True, metavar=('GRID', 'CONTROL'))
    parser.add_argument('--control-units', nargs='+', required=True, help='units with a control cluster')
    parser.add_argument('--control-clocks', nargs='*', default=[], help='UNIT=CLOCK for a unit on another clock')
    parser.add_argument('--control-registers', nargs='+', required=True, help='units whose registers the reach covers')
    parser.add_argument('--reach', type=float, required=True)
    parser.add_argument('--clock-reach', type=float, help='the reach of a unit on another clock (default --reach)')
    parser.add_argument('--spread', type=float, default=6.0)
    parser.add_argument('--halo', type=float, default=1.08)
    parser.add_argument('--between', default='', help='at a top, the partition whose copies bound the spine')
    parser.add_argument('--clock', default='clk')
    parser.add_argument('--used', help='spares that a fix has taken, one instance name a line')
    args = parser.parse_args()

    lefs = glob.glob(os.path.join(args.platform, 'lef', '*.lef')) + args.lef
    sizes = read_lef_sizes(lefs)
    pins = read_lef_pins(lefs)
    kit = read_kit(args.kit)
    design = Def(args.def_file)
    report = Report()
    print(f'{args.level}: {args.def_file}')

    spares, strays = spares_of(design, kit)
    report.check(bool(spares), f'{len(spares)} spare cells found')
    report.check(not strays, f'every spare is named by cluster and kit cell ({len(strays)} not)' + (f': {strays[:5]}' if strays else ''))
    if not spares:
        print(f'RESULT spares {args.level}: FAIL, no spare cells')
        sys.exit(1)

    by_master = Counter(design.components[name]['master'] for name in spares)
    print('cell                    count')
    for master, count in sorted(by_master.items()):
        print(f'{master:23s} {count:5d}')
    used = None
    if args.used:
        used = read_used(args.used, spares, report)
        report_used(spares, used)
    clusters = check_kit(design, kit, spares, report)
    if args.placed:
        check_against(design, Def(args.placed), spares, report)
    unit_clocks = dict(entry.split('=') for entry in args.control_clocks)
    clocks = {unit.replace('.', '_'): clock for unit, clock in unit_clocks.items()}
    leaves = check_ties(design, pins, spares, report, args.clock, clocks, used)
    report_clocking(design, leaves)
    check_places(design, sizes, spares, report, args.halo, args.between)
    check_clusters(design, sizes, spares, clusters, report, args.clusters,
                   [unit.replace('.', '_') for unit in args.control_units], args.spread)
    worst, worst_unused = check_reach(design, sizes, spares, report, args.control_registers, args.reach, used)
    check_clock_reach(design, sizes, spares, report, unit_clocks, args.clock_reach or args.reach, used)

    flops = sum(1 for name in spares if FLOP.match(design.components[name]['master']))
    ties = sum(1 for name, (cluster, short) in spares.items() if short == 'tie')
    verdict = 'pass' if not report.failures else f'FAIL ({report.failures} failed)'
    if used is None:
        print(f'RESULT spares {args.level}: {verdict}, {len(clusters)} clusters, {len(spares) - ties - flops} gates, '
              f'{flops} flops, {ties} ties, reach {worst or 0:.1f} um')
    else:
        print(f'RESULT spares {args.level}: {verdict}, {len(clusters)} clusters, {len(spares) - ties - flops} gates, '
              f'{flops} flops, {ties} ties, {len(used)} used, reach {worst or 0:.1f} um over all spares '
              f'and {worst_unused or 0:.1f} um over unused')
    sys.exit(1 if report.failures else 0)


if __name__ == '__main__':
    main()
