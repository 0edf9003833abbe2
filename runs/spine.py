#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import statistics
import sys

BANKS = ('u_bank0', 'u_bank1', 'u_bank2', 'u_bank3')
EXPECTED = {'ldpc': 288, 'write_west': 66, 'write_hub': 64}
for bank in BANKS:
    EXPECTED[f'write_{bank}'] = 75
    EXPECTED[f'drain_request_{bank}'] = 13
    EXPECTED[f'drain_return_{bank}'] = 48
COLUMNS = ['group', 'bit', 'launch_ps', 'start_ps', 'end_ps', 'slack_ps', 'wire_um', 'distance_um',
           'repeaters', 'logic', 'nets', 'layers']
NUMBERS = ('launch_ps', 'start_ps', 'end_ps', 'slack_ps', 'wire_um', 'distance_um')


class CheckError(Exception):
    pass


def cell_list(text):
    if text == '-':
        return []
    return [entry.split('=', 1) for entry in text.split(',')]


def length_list(text, pattern, where):
    lengths = {}
    if text == '-':
        return lengths
    for entry in text.split(','):
        match = re.fullmatch(pattern + r'=([0-9.]+)', entry)
        if not match:
            raise CheckError(f'{where}: unparsed length {entry!r}')
        lengths[match.group(1)] = float(match.group(2))
    return lengths


def read_rows(path, corner):
    if not os.path.exists(path):
        raise CheckError(f'{path} is missing')
    with open(path) as handle:
        lines = handle.read().splitlines()
    if len(lines) < 4 or lines[0] != f'corner {corner}' or lines[-1] != 'end':
        raise CheckError(f'{path}: not a finished {corner} session')
    match = re.fullmatch(r'worst_slack (-?[0-9.]+)', lines[1])
    if not match:
        raise CheckError(f'{path}: no worst slack')
    if lines[2].split('\t') != COLUMNS:
        raise CheckError(f'{path}: unexpected header')
    rows = {}
    for number, line in enumerate(lines[3:-1], start=4):
        where = f'{path}:{number}'
        fields = line.split('\t')
        if len(fields) != len(COLUMNS):
            raise CheckError(f'{where}: {len(fields)} fields')
        row = dict(zip(COLUMNS, fields))
        try:
            for name in NUMBERS:
                row[name] = float(row[name])
        except ValueError:
            raise CheckError(f'{where}: unparsed number')
        row['repeaters'] = cell_list(row['repeaters'])
        row['logic'] = cell_list(row['logic'])
        row['nets'] = length_list(row['nets'], r'(\d+)', where)
        row['layers'] = length_list(row['layers'], r'(M\d+)', where)
        key = (row['group'], row['bit'])
        if key in rows:
            raise CheckError(f'{where}: {key} twice')
        rows[key] = row
    return float(match.group(1)), rows


def check_groups(rows, corner):
    for group, count in EXPECTED.items():
        found = sum(1 for key in rows if key[0] == group)
        if found != count:
            raise CheckError(f'{corner}: group {group} has {found} paths, expected {count}')
    unknown = sorted({key[0] for key in rows} - set(EXPECTED))
    if unknown:
        raise CheckError(f'{corner}: unknown groups {unknown}')


def spread(figures, key, values, digits=1):
    figures[f'{key}.min'] = round(min(values), digits)
    figures[f'{key}.median'] = round(statistics.median(values), digits)
    figures[f'{key}.max'] = round(max(values), digits)


def origin(name):
    if name.startswith('_'):
        return 'synthesis'
    match = re.match(r'[A-Za-z]+', name)
    return match.group(0) if match else 'other'


def group_figures(figures, group, slow, fast):
    bits = sorted(bit for (name, bit) in slow if name == group)
    slow_rows = [slow[(group, bit)] for bit in bits]
    fast_rows = [fast[(group, bit)] for bit in bits]
    figures[f'{group}.bits'] = len(bits)
    spread(figures, f'{group}.wire_um', [row['wire_um'] for row in slow_rows])
    spread(figures, f'{group}.distance_um', [row['distance_um'] for row in slow_rows])
    repeaters = [len(row['repeaters']) for row in slow_rows]
    spread(figures, f'{group}.repeaters', repeaters, 0)
    figures[f'{group}.repeaters.total'] = sum(repeaters)
    figures[f'{group}.logic.max'] = max(len(row['logic']) for row in slow_rows)
    spread(figures, f'{group}.clock_to_output_ss_ps', [row['start_ps'] - row['launch_ps'] for row in slow_rows])
    spread(figures, f'{group}.from_output_ss_ps', [row['end_ps'] - row['start_ps'] for row in slow_rows])
    spread(figures, f'{group}.delay_ss_ps', [row['end_ps'] - row['launch_ps'] for row in slow_rows])
    figures[f'{group}.slack_ss_ps.min'] = min(row['slack_ps'] for row in slow_rows)
    spread(figures, f'{group}.delay_ff_ps', [row['end_ps'] - row['launch_ps'] for row in fast_rows])
    figures[f'{group}.slack_ff_ps.min'] = min(row['slack_ps'] for row in fast_rows)
    layers = {}
    for row in slow_rows:
        for layer, length in row['layers'].items():
            layers[layer] = layers.get(layer, 0.0) + length
    total = sum(layers.values())
    for layer in sorted(layers, key=lambda name: int(name[1:])):
        figures[f'{group}.layer_pct.{layer}'] = round(100 * layers[layer] / total) if total else 0
    origins = {}
    for row in slow_rows:
        for name, _ in row['repeaters']:
            origins[origin(name)] = origins.get(origin(name), 0) + 1
    for name in sorted(origins):
        figures[f'{group}.repeater_origin.{name}'] = origins[name]


# The hub register drives all four banks from one tree for the signals that every bank shares.
def tree_figures(figures, slow):
    shared = sorted(bit for (group, bit) in slow if group == 'write_u_bank0' and bit not in ('wr_valid', 'wr_drop'))
    lengths = []
    repeaters = []
    for bit in shared:
        nets = {}
        cells = set()
        for bank in BANKS:
            row = slow[(f'write_{bank}', bit)]
            nets.update(row['nets'])
            cells.update(name for name, _ in row['repeaters'])
        lengths.append(sum(nets.values()))
        repeaters.append(len(cells))
    figures['write_tree.bits'] = len(shared)
    spread(figures, 'write_tree.wire_um', lengths)
    spread(figures, 'write_tree.repeaters', repeaters, 0)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as handle:
        for block in iter(lambda: handle.read(1 << 20), b''):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--rows', required=True)
    parser.add_argument('--layout', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    try:
        if not os.path.exists(args.layout):
            raise CheckError(f'{args.layout} is missing')
        setup_wns, slow = read_rows(os.path.join(args.rows, 'ss.rows'), 'ss')
        hold_wns, fast = read_rows(os.path.join(args.rows, 'ff.rows'), 'ff')
        check_groups(slow, 'ss')
        check_groups(fast, 'ff')
        if set(slow) != set(fast):
            raise CheckError('the two corners measured different paths')
    except CheckError as error:
        print(f'FAIL  spine report: {error}')
        return 1

    figures = {'layout.top_odb_sha256': sha256(args.layout)[:16],
               'design.setup_wns_ss_ps': setup_wns, 'design.hold_wns_ff_ps': hold_wns}
    for group in EXPECTED:
        group_figures(figures, group, slow, fast)
    tree_figures(figures, slow)

    with open(args.out + '.new', 'w') as handle:
        for key, value in figures.items():
            handle.write(f'{key} {value}\n')
    os.replace(args.out + '.new', args.out)

    print(f'{"group":24} {"bits":>4} {"wire um":>15} {"repeaters":>9} {"SS worst":>9} {"SS slack":>9} {"FF best":>8} {"FF slack":>9}')
    for group in EXPECTED:
        wire = f'{figures[group + ".wire_um.min"]:.0f}/{figures[group + ".wire_um.median"]:.0f}/{figures[group + ".wire_um.max"]:.0f}'
        print(f'{group:24} {figures[group + ".bits"]:4} {wire:>15} {figures[group + ".repeaters.median"]:9.0f} '
              f'{figures[group + ".delay_ss_ps.max"]:9.1f} {figures[group + ".slack_ss_ps.min"]:9.1f} '
              f'{figures[group + ".delay_ff_ps.min"]:8.1f} {figures[group + ".slack_ff_ps.min"]:9.1f}')
    print(f'RESULT spine: {len(slow)} paths at SS and FF, figures in {args.out}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
