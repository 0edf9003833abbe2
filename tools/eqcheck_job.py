#!/usr/bin/env python3
"""Write the equivalence job for a netlist against the RTL reference."""
import argparse
import os
import re
import sys


def drop_scan_outputs(netlist):
    """The chains drive scan_out, which the RTL ties low: the port becomes an inner wire."""
    with open(netlist) as handle:
        text = handle.read()
    text, count = re.subn(r'\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;', r'wire \1scan_out;', text)
    if count != 1:
        sys.exit(f'{netlist}: expected one scan_out declaration, found {count}')
    header = re.search(r'module\s+\S+\s*\((.*?)\);', text, re.S)
    ports = [port.strip() for port in header.group(1).split(',')]
    kept = ', '.join(port for port in ports if port != 'scan_out')
    text = text[:header.start(1)] + kept + text[header.end(1):]
    with open(netlist, 'w') as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--top', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--ref', required=True)
    parser.add_argument('--findings', required=True)
    parser.add_argument('--libs', required=True)
    parser.add_argument('--clocks', required=True)
    parser.add_argument('--job', required=True)
    parser.add_argument('--hints', default='')
    parser.add_argument('--wall', type=int, default=600)
    parser.add_argument('--threads', type=int, default=8)
    args = parser.parse_args()

    drop_scan_outputs(args.netlist)
    work = os.path.dirname(os.path.abspath(args.job))

    def local(path):
        return os.path.relpath(os.path.abspath(path), work)

    with open(args.findings) as handle:
        kinds = {line.split()[0] for line in handle if line.strip()}
    unknown = kinds & {'x', 'undriven', 'full_case', 'parallel_case'}
    clocks = args.clocks.split()
    lines = [
        'input_paths:',
        f"  - ['{local(args.ref)}', '{local(args.ref)}.boxes']",
        f"  - ['{local(args.netlist)}', '{local(args.ref)}.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        'liberty_files: [' + ', '.join(f"'{lib}'" for lib in args.libs.split()) + ']',
        'mode: replace',
        f"golden_x: {'dont_care' if unknown else 'free'}",
        'coarse_cells: true',
        'clock: [' + ', '.join(f"'{clock}'" for clock in clocks) + ']',
        'constants: {scan_en: 0}',
        f'budget_wall_s: {args.wall}',
        f'threads: {args.threads}',
        'report_json: report.json',
        'log_file: eqcheck.log',
    ]
    if args.hints:
        lines.append(f"hints: ['{local(args.hints)}']")
    if len(clocks) > 1:
        lines.append('control_rule: off')
    with open(args.job, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


if __name__ == '__main__':
    main()
