#!/usr/bin/env python3
"""Compare the covariance loop's setup paths on two bank layouts, from runs/loop_slack.tcl's rows."""
import argparse
import collections
import statistics
import sys

STEPS = ('cells_ps', 'wired_ps', 'tree_ps')
PATH_NUMBERS = ('slack_ps', 'launch_ps', 'capture_ps', 'crpr_ps', 'setup_ps', 'uncertainty_ps', 'data_ps',
                'clock_to_q_ps', 'cell_ps', 'wire_ps', 'repeater_ps', 'head_ps', 'stages', 'repeaters', 'vt_sl',
                'vt_l', 'vt_r', 'drive_mean', 'hop_um', 'path_net_um', 'wire_ff', 'pin_ff')
SET_NUMBERS = ('cells', 'x0', 'y0', 'x1', 'y1', 'cx', 'cy', 'spread_um', 'vt_sl', 'vt_l', 'vt_r', 'drive_mean',
               'driven_um')


class RowsError(Exception):
    pass


def sections(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith('layout '):
        raise RowsError(f'{path}: not a loop slack session')
    found = []
    index = 1
    while index < len(lines):
        header = lines[index].split('\t')
        rows = []
        index += 1
        while index < len(lines) and lines[index] != 'end':
            fields = lines[index].split('\t')
            if len(fields) != len(header):
                raise RowsError(f'{path}:{index + 1}: {len(fields)} fields, expected {len(header)}')
            rows.append(dict(zip(header, fields)))
            index += 1
        if index == len(lines):
            raise RowsError(f'{path}: unfinished section {header[0]}')
        found.append(rows)
        index += 1
    if len(found) != 5:
        raise RowsError(f'{path}: {len(found)} sections, expected 5')
    return found


def numbers(rows, names):
    for row in rows:
        for name in names:
            row[name] = float(row[name])
    return rows


def read(path):
    steps, paths, sets, places, trees = sections(path)
    numbers(steps, STEPS)
    numbers(paths, PATH_NUMBERS)
    for row in paths:
        row['clock_ps'] = row['launch_ps'] - row['capture_ps'] - row['crpr_ps']
        row['logic_ps'] = row['data_ps'] - row['head_ps']
        row['fast_share'] = (row['vt_sl'] + row['vt_l']) / max(1.0, row['vt_sl'] + row['vt_l'] + row['vt_r'])
        if abs(row['uncertainty_ps'] - paths[0]['uncertainty_ps']) > 0.05:
            raise RowsError(f'{path}: uncertainty {row["uncertainty_ps"]} on {row["endpoint"]}')
    numbers(sets, SET_NUMBERS)
    numbers(places, ('x0', 'y0', 'x1', 'y1', 'distance_um'))
    numbers(trees, ('x', 'y', 'repeaters', 'levels', 'tree_um', 'leaves', 'leaf_mean_ps', 'leaf_max_ps'))
    return {'steps': steps, 'paths': paths, 'sets': {row['set']: row for row in sets},
            'places': {row['object']: row for row in places}, 'trees': trees}


def worst(values, count):
    return statistics.mean(sorted(values)[:count])


def class_rows(layout, name, count):
    rows = [row for row in layout['paths'] if row['class'] == name]
    return sorted(rows, key=lambda row: row['slack_ps'])[:count]


def origin(register):
    name = register.split('[')[0]
    return name.rsplit('.value', 1)[0]


def table(before, after, count):
    lines = []

    def add(label, first, second, digits=1):
        change = f'{second - first:+.{digits}f}'
        lines.append(f'{label:46s} {first:10.{digits}f} {second:10.{digits}f} {change:>9s}')

    lines.append(f'{"figure":46s} {"before":>10s} {"after":>10s} {"change":>9s}')

    # slack by step, worst endpoint and means over the worst
    for step, label in zip(STEPS, ('cells alone', 'with SS wires', 'with wires and tree')):
        for number in (1, 10, count):
            add(f'loop slack, {label}, worst {number} (ps)',
                worst([row[step] for row in before['steps']], number), worst([row[step] for row in after['steps']], number))

    # the worst path and the means over the worst endpoints
    for number in (1, count):
        first = class_rows(before, 'all', number)
        second = class_rows(after, 'all', number)
        if number == 1:
            lines.append(f'worst path before: {first[0]["startpoint"]} -> {first[0]["endpoint"]}')
            lines.append(f'worst path after:  {second[0]["startpoint"]} -> {second[0]["endpoint"]}')
        for name, label, digits in (('slack_ps', 'slack', 1), ('launch_ps', 'launch clock, late', 1),
                                    ('capture_ps', 'capture clock, early', 1), ('crpr_ps', 'CRPR', 1),
                                    ('clock_ps', 'clock (launch - capture - CRPR)', 1), ('setup_ps', 'setup', 1),
                                    ('data_ps', 'data path', 1), ('clock_to_q_ps', 'clock to output', 1),
                                    ('cell_ps', 'cells after the register', 1), ('wire_ps', 'wires', 1),
                                    ('head_ps', 'to the first logic cell', 1), ('logic_ps', 'logic after it', 1),
                                    ('stages', 'stages', 1), ('repeaters', 'repeaters', 1),
                                    ('fast_share', 'SLVT and LVT share of stages', 2), ('drive_mean', 'mean drive', 2),
                                    ('hop_um', 'driver to load distance (um)', 1), ('wire_ff', 'wire load (fF)', 1),
                                    ('pin_ff', 'pin load (fF)', 1)):
            add(f'worst {number}: {label}', statistics.mean(row[name] for row in first),
                statistics.mean(row[name] for row in second), digits)
        if number == count:
            for layout, rows in (('before', first), ('after', second)):
                origins = collections.Counter(origin(row['startpoint']) for row in rows)
                lines.append(f'worst {count} start at, {layout}: ' +
                             ', '.join(f'{name} {found}' for name, found in origins.most_common()))
                trees = collections.Counter(row['launch_tree'].split('>')[-1] == row['capture_tree'].split('>')[-1]
                                            for row in rows)
                lines.append(f'worst {count} launch and capture on one clock leaf, {layout}: {trees[True]} of {len(rows)}')

    # worst slack by startpoint class
    classes = sorted({row['class'] for row in before['paths']} - {'all'})
    for name in classes:
        add(f'worst from {name} (ps)', class_rows(before, name, 1)[0]['slack_ps'], class_rows(after, name, 1)[0]['slack_ps'])

    # placement
    for name in ('registers', 'logic'):
        first = before['sets'][name]
        second = after['sets'][name]
        add(f'{name}: cells', first['cells'], second['cells'], 0)
        add(f'{name}: box width (um)', first['x1'] - first['x0'], second['x1'] - second['x0'])
        add(f'{name}: box height (um)', first['y1'] - first['y0'], second['y1'] - second['y0'])
        add(f'{name}: mean distance to centre (um)', first['spread_um'], second['spread_um'])
        add(f'{name}: driven wire (um)', first['driven_um'], second['driven_um'], 0)
        for vt in ('vt_sl', 'vt_l', 'vt_r'):
            add(f'{name}: {vt[3:].upper()}', first[vt], second[vt], 0)
        add(f'{name}: mean drive', first['drive_mean'], second['drive_mean'], 2)

    def nearest(layout, pattern):
        return min(row['distance_um'] for name, row in layout['places'].items() if pattern in name)
    add('registers to the nearest sum macro (um)', nearest(before, 'g_sum'), nearest(after, 'g_sum'))
    add('registers to the pin band (um)', nearest(before, 'pins'), nearest(after, 'pins'))
    add('registers to the clock pin (um)', nearest(before, 'clk'), nearest(after, 'clk'))

    # broadcast registers
    prefixes = sorted({origin(row['register']) for row in before['trees']})
    for prefix in prefixes:
        first = [row for row in before['trees'] if origin(row['register']) == prefix]
        second = [row for row in after['trees'] if origin(row['register']) == prefix]
        add(f'{prefix}: repeaters', sum(row['repeaters'] for row in first), sum(row['repeaters'] for row in second), 0)
        add(f'{prefix}: routed tree (um)', sum(row['tree_um'] for row in first), sum(row['tree_um'] for row in second), 0)
        add(f'{prefix}: mean arrival at logic (ps)', statistics.mean(row['leaf_mean_ps'] for row in first),
            statistics.mean(row['leaf_mean_ps'] for row in second))
        add(f'{prefix}: latest arrival at logic (ps)', max(row['leaf_max_ps'] for row in first),
            max(row['leaf_max_ps'] for row in second))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--before', required=True, help='rows of the first layout')
    parser.add_argument('--after', required=True, help='rows of the second layout')
    parser.add_argument('--count', type=int, default=50, help='worst endpoints to average')
    parser.add_argument('--out', help='also write the table here')
    arguments = parser.parse_args()
    try:
        before = read(arguments.before)
        after = read(arguments.after)
    except (OSError, RowsError) as error:
        print(f'FAIL  {error}')
        return 1
    for layout, path in ((before, arguments.before), (after, arguments.after)):
        if len(layout['steps']) < arguments.count:
            print(f'FAIL  {path}: {len(layout["steps"])} endpoints, fewer than {arguments.count}')
            return 1
    lines = table(before, after, arguments.count)
    text = '\n'.join(lines) + '\n'
    sys.stdout.write(text)
    if arguments.out:
        with open(arguments.out, 'w') as handle:
            handle.write(text)
    return 0


if __name__ == '__main__':
    sys.exit(main())
