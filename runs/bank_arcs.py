#!/usr/bin/env python3
"""Per port group of a bank Liberty view: the largest setup and hold and the smallest and largest clock to
output over every table entry, optionally against a second view."""
import argparse
import re
import sys

ARC = re.compile(r'pin\("?([A-Za-z_][A-Za-z_0-9]*)(?:\[\d+\])?"?\)\s*\{')
TIMING = re.compile(r'timing_type\s*:\s*(\w+)\s*;')
TABLE = re.compile(r'(?:cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\([^)]*\)\s*\{\s*values\s*\(([^)]*)\)')


def groups(path):
    text = open(path).read()
    result = {}
    starts = [(match.start(), match.group(1)) for match in ARC.finditer(text)]
    if not starts:
        sys.exit(f'{path}: no pins found')
    starts.append((len(text), None))
    for (begin, name), (end, _) in zip(starts, starts[1:]):
        body = text[begin:end]
        pieces = TIMING.split(body)
        for kind, rest in zip(pieces[1::2], pieces[2::2]):
            # Delay and constraint tables only: the transition tables of an arc are not timing budgets.
            tables = TABLE.findall(rest.split('timing_type')[0])
            numbers = [float(value) for block in tables for value in re.findall(r'-?[\d.]+', block)]
            if not numbers:
                continue
            entry = result.setdefault(name, {})
            if kind in ('setup_rising', 'hold_rising'):
                key = kind.split('_')[0]
                entry[key] = max(entry.get(key, -1e9), max(numbers))
            elif kind == 'rising_edge':
                entry['clock_to_output_min'] = min(entry.get('clock_to_output_min', 1e9), min(numbers))
                entry['clock_to_output_max'] = max(entry.get('clock_to_output_max', -1e9), max(numbers))
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('lib')
    parser.add_argument('--against')
    args = parser.parse_args()
    new = groups(args.lib)
    old = groups(args.against) if args.against else {}
    print(f'{"group":16s} {"figure":20s} {"ps":>9s}' + (f' {"against":>9s} {"change":>8s}' if old else ''))
    for name in sorted(new):
        for key in ('setup', 'hold', 'clock_to_output_min', 'clock_to_output_max'):
            if key not in new[name]:
                continue
            line = f'{name:16s} {key:20s} {new[name][key]:9.1f}'
            if old:
                if key not in old.get(name, {}):
                    sys.exit(f'{name} {key} is missing from {args.against}')
                line += f' {old[name][key]:9.1f} {new[name][key] - old[name][key]:+8.1f}'
            print(line)
    missing = sorted(set(old) - set(new))
    if missing:
        sys.exit(f'groups missing from {args.lib}: {missing}')


if __name__ == '__main__':
    main()
