#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys

SIDES = (('ldpc_n_in', 'ldpc_n_* in'), ('ldpc_s_out', 'ldpc_s_* out'))
CORNERS = (('ss', 'max', 'setup SS'), ('ff', 'min', 'hold FF'))
LINE = re.compile(r'(\w+) (max|min) slack (-?[0-9]+\.[0-9]) port (\S+) paths ([0-9]+)')


class CheckError(Exception):
    pass


def read_result(path, corner, delay_type):
    if not os.path.exists(path):
        raise CheckError(f'{path} is missing')
    with open(path) as handle:
        lines = handle.read().splitlines()
    if len(lines) < 2 or lines[0] != f'corner {corner}' or lines[-1] != 'end':
        raise CheckError(f'{path}: not a finished {corner} session')
    found = {}
    for number, line in enumerate(lines[1:-1], start=2):
        match = LINE.fullmatch(line)
        if not match or match.group(2) != delay_type:
            raise CheckError(f'{path}:{number}: unparsed line {line!r}')
        label = match.group(1)
        if label not in dict(SIDES) or label in found:
            raise CheckError(f'{path}:{number}: unexpected {label}')
        found[label] = (float(match.group(3)), match.group(4))
    for label, name in SIDES:
        if label not in found:
            raise CheckError(f'{path}: no figure for {name}')
    return found


def sha256(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as handle:
        for block in iter(lambda: handle.read(1 << 20), b''):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--results', required=True)
    parser.add_argument('--layout', required=True)
    args = parser.parse_args()

    try:
        if not os.path.exists(args.layout):
            raise CheckError(f'{args.layout} is missing')
        results = {corner: read_result(os.path.join(args.results, f'{corner}.txt'), corner, delay_type)
                   for corner, delay_type, _ in CORNERS}
    except CheckError as error:
        print(f'FAIL  ldpc port report: {error}')
        return 1

    out = os.path.join(args.results, 'ldpc_ports.txt')
    with open(out + '.new', 'w') as handle:
        handle.write(f'layout.top_odb_sha256 {sha256(args.layout)[:16]}\n')
        for corner, _, _ in CORNERS:
            for label, _ in SIDES:
                slack, port = results[corner][label]
                handle.write(f'{label}.slack_{corner}_ps {slack:.1f}\n{label}.port_{corner} {port}\n')
    os.replace(out + '.new', out)

    print(f'{"ports":14} {"setup SS ps":>11}  {"worst port":18} {"hold FF ps":>10}  {"worst port":18}')
    for label, name in SIDES:
        setup, setup_port = results['ss'][label]
        hold, hold_port = results['ff'][label]
        print(f'{name:14} {setup:+11.1f}  {setup_port:18} {hold:+10.1f}  {hold_port:18}')
    print(f'RESULT ldpc ports: four worst slacks, figures in {out}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
