#!/usr/bin/env python3
import argparse
import os
import sys

EXPECTED = {'ss': ('setup_wns', 'setup_tns', 'hold_wns', 'hold_tns'), 'ff': ('hold_wns', 'hold_tns')}


class CheckError(Exception):
    pass


def read_result(path):
    if not os.path.exists(path):
        raise CheckError(f'{path} is missing')
    values = {}
    ended = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words == ['end']:
                ended = True
            elif len(words) == 2 and words[0] in ('mode', 'corner'):
                values[words[0]] = words[1]
            elif len(words) == 2:
                try:
                    values[words[0]] = float(words[1])
                except ValueError:
                    raise CheckError(f'{path}: cannot read "{line.strip()}"')
            else:
                raise CheckError(f'{path}: cannot read "{line.strip()}"')
    if not ended:
        raise CheckError(f'{path} is incomplete')
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--results', required=True, help='folder of MODE_CORNER.txt')
    parser.add_argument('--modes', nargs='+', default=['func', 'shift'])
    args = parser.parse_args()
    failures = 0
    worst = {}
    print(f"{'mode':6} {'corner':6} {'setup WNS':>10} {'setup TNS':>10} {'hold WNS':>9} {'hold TNS':>9}  (ps)")
    for mode in args.modes:
        for corner, keys in EXPECTED.items():
            path = os.path.join(args.results, f'{mode}_{corner}.txt')
            try:
                values = read_result(path)
                if (values.get('mode'), values.get('corner')) != (mode, corner):
                    raise CheckError(f'{path} holds {values.get("mode")} {values.get("corner")}')
                missing = [key for key in keys + ('unannotated_loaded_nets',) if key not in values]
                if missing:
                    raise CheckError(f'{path} lacks {missing}')
            except CheckError as error:
                print(f'FAIL  {error}')
                failures += 1
                continue
            for key in keys:
                if abs(values[key]) >= 1e20:
                    print(f'FAIL  {mode} {corner}: {key} has no path')
                    failures += 1
            cells = [f"{values[key]:>10.1f}" if key in values else f"{'':>10}" for key in ('setup_wns', 'setup_tns')]
            cells += [f"{values[key]:>9.1f}" for key in ('hold_wns', 'hold_tns')]
            bad = [key for key in keys if values[key] < 0]
            if values['unannotated_loaded_nets']:
                bad.append(f"{int(values['unannotated_loaded_nets'])} loaded nets without parasitics")
            failures += bool(bad)
            print(f"{mode:6} {corner:6} {' '.join(cells)}  {'FAIL ' + ', '.join(bad) if bad else 'pass'}")
            for key in ('setup_wns', 'hold_wns'):
                if key in values and (key not in worst or values[key] < worst[key][0]):
                    worst[key] = (values[key], f'{mode} {corner}')
    if failures or len(worst) != 2:
        print(f'RESULT flat timing: {failures} failures')
        return 1
    print(f"RESULT flat timing: setup WNS {worst['setup_wns'][0]:.1f} ps ({worst['setup_wns'][1]}), "
          f"hold WNS {worst['hold_wns'][0]:.1f} ps ({worst['hold_wns'][1]})")
    return 0


if __name__ == '__main__':
    sys.exit(main())
