#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import sys

SHARE_PCT = {'rcb_bank': 1.0, 'rcb_top': 2.0}
TOTAL_PCT = 3.0
RAILS = ('VDD', 'VSS')


class CheckError(Exception):
    pass


def read_own(path):
    """Per-rail drop of the project's own analysis."""
    if not os.path.exists(path):
        raise CheckError(f'{path} is missing')
    rails = {}
    ended = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in RAILS and len(words) == 7 and words[1] == 'drop_mv' and words[3] == 'drop_pct':
                rails[words[0]] = float(words[4])
            elif words[0] == 'end':
                ended = True
            elif words[0] not in ('timer_power_mw', 'fixed_power_mw'):
                raise CheckError(f'{path}: cannot read "{line.strip()}"')
    if not ended or set(rails) != set(RAILS):
        raise CheckError(f'{path} is incomplete')
    return rails


def sha256(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as handle:
        for block in iter(lambda: handle.read(1 << 20), b''):
            digest.update(block)
    return digest.hexdigest()


def read_signoff(path, layout):
    """The sign-off run's worst drop, if it ran ir on the layout that exists now; else why not."""
    if not os.path.exists(path):
        return None, 'no sign-off run yet'
    with open(path) as handle:
        report = json.load(handle)
    check = report.get('checks', {}).get('ir')
    if not check or check.get('status') not in ('pass', 'fail'):
        return None, 'the sign-off run did not judge ir'
    figure = report.get('figures', {}).get('ir_drop_pct', check.get('figures', {}).get('ir_drop_pct'))
    if figure is None:
        raise CheckError(f'{path}: ir ran but gives no ir_drop_pct')
    recorded = report.get('inputs', {}).get(layout)
    if recorded is None:
        return None, f'the sign-off run does not name {layout}'
    if recorded != sha256(layout):
        return None, f'the sign-off run was on an older {os.path.basename(layout)}'
    return float(figure), 'sign-off ir (worst rail)'


def main():
    parser = argparse.ArgumentParser()
    for level in SHARE_PCT:
        parser.add_argument(f'--{level}-own', required=True, help='result of the own analysis')
        parser.add_argument(f'--{level}-signoff', required=True, help="the sign-off run's report.json")
        parser.add_argument(f'--{level}-def', required=True, help='the layout that sign-off reads')
        parser.add_argument(f'--{level}-share', type=float, default=SHARE_PCT[level],
                            help="the level's share of the drop in percent, as its limits give it")
    args = vars(parser.parse_args())
    shares = {level: args[f'{level}_share'] for level in SHARE_PCT}
    if sum(shares.values()) > TOTAL_PCT:
        print(f'FAIL  the shares {shares} add up to more than {TOTAL_PCT:.0f}%')
        print('RESULT ir split: not judged')
        return 1

    failures = 0
    worst = {}
    try:
        for level, share in shares.items():
            figure, source = read_signoff(args[f'{level}_signoff'], args[f'{level}_def'])
            if figure is None:
                print(f'note  {level}: {source}, so the own vectorless analysis is taken (an estimate)')
                rails = read_own(args[f'{level}_own'])
                source = 'own analysis'
            else:
                rails = {rail: figure for rail in RAILS}
            for rail, drop in rails.items():
                ok = drop <= share
                failures += not ok
                print(f"{'pass' if ok else 'FAIL'}  {level} {rail}: {drop:.2f}% from {source}, share {share:.2f}%")
            worst[level] = rails
        for rail in RAILS:
            total = sum(worst[level][rail] for level in SHARE_PCT)
            ok = total <= TOTAL_PCT
            failures += not ok
            print(f"{'pass' if ok else 'FAIL'}  {rail} both levels: {total:.2f}%, at most {TOTAL_PCT:.0f}%")
    except (CheckError, OSError, ValueError) as error:
        print(f'FAIL  {error}')
        print('RESULT ir split: not judged')
        return 1
    figures = ', '.join(f"{level} {max(rails.values()):.2f}%" for level, rails in worst.items())
    print(f"RESULT ir split: {figures}{', ' + str(failures) + ' failures' if failures else ''}")
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
