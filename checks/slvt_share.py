#!/usr/bin/env python3
import argparse
import collections
import sys

import netlist

LIMIT_PCT = 32.0


def count(module):
    """Standard cells of the level by threshold voltage; fill, decap, taps, macros and blocks are left out."""
    by_vt = collections.Counter()
    unknown = set()
    for inst in module.instances:
        if netlist.PHYSICAL.match(inst.master):
            continue
        vt = netlist.vt_of(inst.master)
        if vt is None:
            if not inst.master.startswith(('fakeram', 'rcb_')):
                unknown.add(inst.master)
            continue
        by_vt[vt] += 1
    return by_vt, unknown


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--level', action='append', required=True, help='MODULE=NETLIST')
    args = parser.parse_args()
    failures = 0
    shares = []
    for item in args.level:
        name, path = item.split('=', 1)
        try:
            module = netlist.read_module(path, name)
        except (netlist.NetlistError, OSError) as error:
            print(f'FAIL  {name}: {error}')
            failures += 1
            continue
        by_vt, unknown = count(module)
        cells = sum(by_vt.values())
        if unknown or cells == 0:
            print(f'FAIL  {name}: {cells} cells, and masters of no known threshold voltage: {sorted(unknown)[:5]}')
            failures += 1
            continue
        share = 100.0 * by_vt['SL'] / cells
        ok = share <= LIMIT_PCT
        failures += not ok
        print(f"{'pass' if ok else 'FAIL'}  {name}: {by_vt['SL']} SLVT of {cells} cells, {share:.1f}% "
              f"(LVT {by_vt['L']}, RVT {by_vt['R']}), at most {LIMIT_PCT:.0f}%")
        shares.append(f'{name} {share:.1f}%')
    print(f"RESULT slvt: {', '.join(shares) if shares else 'no level read'}{', ' + str(failures) + ' failures' if failures else ''}")
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
