#!/usr/bin/env python3
"""Append one run of a level to runs/runs.csv, from its stage report and logs."""
import argparse
import csv
import datetime
import os
import re

COLUMNS = ['run', 'date', 'level', 'stage', 'wns_ps', 'tns_ps', 'hold_wns_ps', 'overflow', 'drc',
           'cell_area_um2', 'cells', 'slvt_pct', 'utilization_pct']


def figures(report):
    values = {}
    with open(report) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2:
                values[words[0]] = words[1]
    return values


def last(pattern, path):
    if not os.path.exists(path):
        return ''
    found = ''
    with open(path) as handle:
        for line in handle:
            match = re.search(pattern, line)
            if match:
                found = match.group(1)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--level', required=True)
    parser.add_argument('--build', required=True)
    parser.add_argument('--stage', required=True)
    parser.add_argument('--table', default='runs/runs.csv')
    parser.add_argument('--prefix', default='')
    args = parser.parse_args()

    values = figures(os.path.join(args.build, 'reports', f'{args.stage}.rpt'))
    routed = [os.path.join(args.build, 'logs', f'{stage}.log') for stage in ('6_route', '7_eco', '8_floor')]
    routed = [log for log in routed if args.stage >= os.path.basename(log)[:-4] and os.path.exists(log)]
    rows = []
    if os.path.exists(args.table):
        with open(args.table) as handle:
            rows = list(csv.DictReader(handle))
    prefix = args.prefix or args.level
    number = 1 + sum(1 for row in rows if re.fullmatch(re.escape(prefix) + r'-\d+', row['run']))
    row = {
        'run': f'{prefix}-{number:02d}',
        'date': datetime.date.today().isoformat(),
        'level': args.level,
        'stage': args.stage,
        'wns_ps': values.get('setup_wns', ''),
        'tns_ps': values.get('setup_tns', ''),
        'hold_wns_ps': values.get('hold_wns', ''),
        'overflow': last(r'GRT-9038\] Overflow: (\d+) tracks', routed[0]) if routed else '',
        'drc': last(r'Number of violations = (\d+)', routed[-1]) if routed else '',
        'cell_area_um2': values.get('cell_area_um2', ''),
        'cells': values.get('cells', ''),
        'slvt_pct': values.get('slvt_pct', ''),
        'utilization_pct': values.get('utilization_pct', ''),
    }
    new = not os.path.exists(args.table)
    with open(args.table, 'a', newline='') as handle:
        writer = csv.DictWriter(handle, fieldnames=COLUMNS)
        if new:
            writer.writeheader()
        writer.writerow(row)
    print(','.join(row[column] for column in COLUMNS))


if __name__ == '__main__':
    main()
