"""Put the wiring that a scratch route made for an ECO's nets into the edited DEF.

Every net of the plan takes the scratch session's wiring in place of its own, which must lie on M1 to
M4. Every other line of the edited DEF is copied as it is.
"""
import argparse
import re
import sys

ALLOWED_LAYERS = {'M1', 'M2', 'M3', 'M4'}
ALLOWED_VIAS = {'VIA12', 'VIA23', 'VIA34'}


def read_plan(path):
    full, kept = set(), set()
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == 'full':
            full.add(words[1])
        elif words[0] == 'keep':
            kept.add(words[1])
        elif words[0] != 'used':
            sys.exit(f'splice: cannot read plan line "{line.strip()}"')
    return full, kept


def net_entries(lines):
    """Start and end line (inclusive) of every entry of the NETS section, by net name."""
    entries = {}
    start = lines.index(next(line for line in lines if line.startswith('NETS ')))
    end = lines.index('END NETS\n')
    index = start + 1
    while index < end:
        match = re.match(r'\s*- (\S+)', lines[index])
        if not match:
            sys.exit(f'splice: cannot read NETS line {index + 1}: {lines[index].strip()}')
        first = index
        while not lines[index].rstrip().endswith(';'):
            index += 1
        entries[match.group(1)] = (first, index)
        index += 1
    return entries


def split_entry(text):
    """Header up to the routing, and the routing statements without ROUTED or NEW."""
    body = text.rstrip()
    if not body.endswith(';'):
        sys.exit(f'splice: entry does not end with ";": {body[:60]}')
    body = body[:-1].rstrip()
    if '+ ROUTED' not in body:
        return body, []
    header, routing = body.split('+ ROUTED', 1)
    statements = [part.strip() for part in re.split(r'\n\s*NEW ', routing)]
    return header.rstrip(), statements


def check_statement(name, statement):
    layer = statement.split()[0]
    vias = set(re.findall(r'\)\s+(\S+)$', statement))
    if layer not in ALLOWED_LAYERS or not vias <= ALLOWED_VIAS:
        sys.exit(f'splice: {name} has wiring outside M1 to M4: {statement}')


def entry_text(header, statements):
    if not statements:
        return header + ' ;\n'
    lines = [header, '      + ROUTED ' + statements[0]]
    lines += ['      NEW ' + statement for statement in statements[1:]]
    return '\n'.join(lines) + ' ;\n'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--edit', required=True)
    parser.add_argument('--routed', required=True)
    parser.add_argument('--plan', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    full, kept = read_plan(args.plan)
    edit = open(args.edit).readlines()
    routed = open(args.routed).readlines()
    edit_entries = net_entries(edit)
    routed_entries = net_entries(routed)

    replacement = {}
    statements_in = statements_out = 0
    for name in sorted(full | kept):
        if name not in edit_entries or name not in routed_entries:
            sys.exit(f'splice: {name} is missing from a DEF')
        first, last = edit_entries[name]
        header, statements = split_entry(''.join(edit[first:last + 1]))
        first_routed, last_routed = routed_entries[name]
        _, new_statements = split_entry(''.join(routed[first_routed:last_routed + 1]))
        if not new_statements:
            sys.exit(f'splice: {name} was not routed')
        for statement in new_statements:
            check_statement(name, statement)
        replacement[first] = (last, entry_text(header, new_statements))
        statements_in += len(statements)
        statements_out += len(new_statements)

    with open(args.out, 'w') as out:
        index = 0
        while index < len(edit):
            if index in replacement:
                last, text = replacement[index]
                out.write(text)
                index = last + 1
                continue
            out.write(edit[index])
            index += 1
    print(f'splice: {len(full)} nets routed whole, {len(kept)} completed, wiring statements {statements_in} before and {statements_out} after')


if __name__ == '__main__':
    main()
