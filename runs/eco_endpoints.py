"""Table of the endpoint sessions of a metal-only fix: for each touched net, the worst setup at SS and
hold at SS and FF in both modes over the endpoints of its fan-out that exist in both layouts, before
and after, and the worst at the endpoints that only the fix reaches."""
import argparse
import os
import sys

SESSIONS = [('func', 'slow'), ('func', 'fast'), ('shift', 'slow'), ('shift', 'fast')]
# (mode, corner, 0 for setup or 1 for hold, heading)
COLUMNS = [('func', 'slow', 0, 'func setup SS'), ('func', 'slow', 1, 'func hold SS'),
           ('func', 'fast', 1, 'func hold FF'), ('shift', 'slow', 0, 'shift setup SS'),
           ('shift', 'slow', 1, 'shift hold SS'), ('shift', 'fast', 1, 'shift hold FF')]


def read(path):
    design, ends = None, {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 4:
                sys.exit(f'endpoints: cannot read "{line.strip()}" in {path}')
            if words[0] == 'design':
                design = (words[2], words[3])
            else:
                ends.setdefault(words[0], {})[words[1]] = (words[2], words[3])
    if design is None:
        sys.exit(f'endpoints: no design line in {path}')
    return design, ends


def worst(values):
    numbers = [float(value) for value in values if value != '-']
    return min(numbers) if numbers else None


def text(value):
    return '-' if value is None else f'{value:.1f}'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--dir', required=True)
    args = parser.parse_args()
    data = {}
    for layout in ('release', 'eco'):
        for mode, corner in SESSIONS:
            path = os.path.join(args.dir, f'{layout}_{mode}_{corner}.txt')
            if not os.path.exists(path):
                sys.exit(f'endpoints: missing {path}')
            data[layout, mode, corner] = read(path)

    print(f'{"":24s}' + ''.join(f'{heading:>22s}' for *_, heading in COLUMNS))
    row = [f'{data["release", mode, corner][0][index]} -> {data["eco", mode, corner][0][index]}'
           for mode, corner, index, _ in COLUMNS]
    print(f'{"design":24s}' + ''.join(f'{cell:>22s}' for cell in row))
    loss, loss_at = 0.0, ''
    nets = list(data['eco', 'func', 'slow'][1])
    for net in nets:
        before_ends = data['release', 'func', 'slow'][1].get(net, {})
        after_ends = data['eco', 'func', 'slow'][1][net]
        common = sorted(set(before_ends) & set(after_ends))
        added = sorted(set(after_ends) - set(before_ends))
        cells, new_cells = [], []
        for mode, corner, index, _ in COLUMNS:
            before = data['release', mode, corner][1].get(net, {})
            after = data['eco', mode, corner][1].get(net, {})
            old = worst(before[end][index] for end in common if end in before)
            new = worst(after[end][index] for end in common if end in after)
            cells.append(f'{text(old)} -> {text(new)}')
            new_cells.append(text(worst(after[end][index] for end in added if end in after)))
            for end in common:
                if end in before and end in after and '-' not in (before[end][index], after[end][index]):
                    change = float(after[end][index]) - float(before[end][index])
                    if change < loss:
                        loss, loss_at = change, f'{end} ({mode} {corner}, {"setup" if index == 0 else "hold"})'
        label = f'{net} ({len(common)})'
        print(f'{label:24s}' + ''.join(f'{cell:>22s}' for cell in cells))
        if added:
            label = f'  new ends ({len(added)})'
            print(f'{label:24s}' + ''.join(f'{cell:>22s}' for cell in new_cells))
    print(f'RESULT endpoints: {len(nets)} touched nets reach timed endpoints; largest loss at a released '
          f'endpoint {-loss:.1f} ps' + (f', at {loss_at}' if loss_at else ''))


if __name__ == '__main__':
    main()
