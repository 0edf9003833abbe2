"""Fail unless the nets whose DEF entries differ between a start layout and an ECO's are exactly the
nets of the ECO's routing plan, and every other section of the DEF is unchanged."""
import argparse
import re
import sys

from splice_routes import net_entries, read_plan


def sections(lines):
    """The DEF outside its NETS section. A database read from DEF writes a group's members in another
    order, so each group is compared as a set."""
    start = lines.index(next(line for line in lines if line.startswith('NETS ')))
    end = lines.index('END NETS\n')
    rest = lines[:start] + lines[end + 1:]
    if not any(line.startswith('GROUPS ') for line in rest):
        return rest
    first = rest.index(next(line for line in rest if line.startswith('GROUPS ')))
    last = rest.index('END GROUPS\n')
    groups = []
    for entry in ' '.join(rest[first + 1:last]).split(';'):
        words = entry.split()
        if words:
            cut = words.index('+') if '+' in words else len(words)
            name, members, attributes = words[1], words[2:cut], words[cut:]
            groups.append((name, tuple(sorted(members)), tuple(attributes)))
    return rest[:first + 1] + [repr(sorted(groups))] + rest[last:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--before', required=True)
    parser.add_argument('--after', required=True)
    parser.add_argument('--plan', required=True)
    args = parser.parse_args()

    full, kept = read_plan(args.plan)
    planned = full | kept
    before = open(args.before).readlines()
    after = open(args.after).readlines()
    problems = []
    if sections(before) != sections(after):
        problems.append('the DEF differs outside its NETS section')
    before_entries = net_entries(before)
    after_entries = net_entries(after)
    changed = set()
    for name, (first, last) in after_entries.items():
        if name not in before_entries:
            changed.add(name)
            continue
        old_first, old_last = before_entries[name]
        if before[old_first:old_last + 1] != after[first:last + 1]:
            changed.add(name)
    gone = sorted(set(before_entries) - set(after_entries))
    if gone:
        problems.append(f'nets removed: {gone[:5]}')
    if changed - planned:
        problems.append(f'{len(changed - planned)} nets changed outside the plan: {sorted(changed - planned)[:5]}')
    if planned - changed:
        problems.append(f'{len(planned - changed)} planned nets unchanged: {sorted(planned - changed)[:5]}')
    print(f'changed nets: {len(changed)} of {len(after_entries)}, {len(planned)} planned, '
          f'{len(after_entries) - len(before_entries)} new')
    for problem in problems:
        print(f'FAIL  {problem}')
    return 1 if problems else 0


if __name__ == '__main__':
    sys.exit(main())
