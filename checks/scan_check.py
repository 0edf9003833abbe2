#!/usr/bin/env python3
import argparse
import os
import re
import sys

import netlist

PATTERN = 128
SIM_MODELS = 'sim/models'
KIT_MODELS = ('asap7sc7p5t_SIMPLE_RVT_TT_201020.v', 'asap7sc7p5t_AO_RVT_TT_201020.v',
              'asap7sc7p5t_OA_RVT_TT_201020.v', 'asap7sc7p5t_INVBUF_RVT_TT_201020.v',
              'asap7sc7p5t_SEQ_RVT_TT_220101.v', 'empty.v')
UDP_BLOCK = re.compile(r'`ifdef _udp_def_\w+\s*`else.*?`endif\n', re.S)
FLOP_OUTPUT = re.compile(r'\bbuf \((QN?), ')
SEQUENTIAL = re.compile(r'^(DFF|SDF|DHL|DLL)')
ASYNC_FLOP = re.compile(r'^DFFASRHQN')


class CheckError(Exception):
    pass


# CELL MODELS
def write_cell_models(platform, folder):
    """Run-time copies of the kit's RVT models, renamed for LVT and SLVT."""
    source = os.path.join(platform, 'verilog', 'stdcell')
    text = ''
    for name in KIT_MODELS:
        path = os.path.join(source, name)
        if not os.path.exists(path):
            raise CheckError(f'cell model {path} is missing')
        with open(path) as handle:
            text += handle.read() + '\n'

    # Flop outputs get 10 ps, so that a clock that reaches the next flop a few buffers later in a
    # zero-delay run still samples the old value.
    text, count = FLOP_OUTPUT.subn(r'buf #(0.01) (\1, ', text)
    if count < 20:
        raise CheckError(f'only {count} flop outputs found in the kit models')
    paths = []
    for vt in ('R', 'L', 'SL'):
        copy = text if vt == 'R' else UDP_BLOCK.sub('', text).replace('_ASAP7_75t_R', f'_ASAP7_75t_{vt}')
        path = os.path.join(folder, f'cells_{vt}.v')
        with open(path, 'w') as handle:
            handle.write(copy)
        paths.append(path)
    models = set(re.findall(r'^module (\w+)', text, re.M))
    models |= {name.replace('_ASAP7_75t_R', suffix) for name in models for suffix in ('_ASAP7_75t_L', '_ASAP7_75t_SL')}
    return paths, models


# CHAINS
def terminals(module, net, inverted, blocks, outputs):
    """Scan inputs, block scan inputs and output ports that a net reaches through buffers and inverters."""
    found = []
    todo = [(net, inverted)]
    seen = set()
    while todo:
        net, inverted = todo.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in outputs:
            found.append(('port', outputs[net], inverted))
        for inst, pin in module.loads(net):
            if netlist.SCAN_FLOP.match(inst.master) and pin == 'SI':
                found.append(('flop', inst, inverted))
            elif inst.master in blocks and pin.startswith('scan_in['):
                found.append(('block', (inst, pin), inverted))
            elif (netlist.PASS_CELL.match(inst.master) or netlist.INVERTER.match(inst.master)) and pin == 'A':
                after = module.pin_net(inst, 'Y')
                if after is not None:
                    todo.append((after, inverted ^ bool(netlist.INVERTER.match(inst.master))))
    return found


def trace_chains(module, blocks):
    """Each scan_in bit to its scan_out bit: flops in order, length and inversion."""
    outputs = {module.net(bit): bit for bit in module.bits_of('scan_out')}
    chains = []
    for scan_in in module.bits_of('scan_in'):
        index = int(re.search(r'\[(\d+)\]', scan_in).group(1))
        net = module.net(scan_in)
        flops = []
        length = 0
        inverted = False
        parts = []
        while True:
            found = terminals(module, net, inverted, blocks, outputs)
            if len(found) != 1:
                names = [str(item[1].name if item[0] == 'flop' else item[1]) for item in found[:4]]
                raise CheckError(f'{module.name} {scan_in}: after {length} flops the chain reaches '
                                 f'{len(found)} scan inputs or ports {names}')
            kind, where, inverted = found[0]
            if kind == 'port':
                if where != f'scan_out[{index}]':
                    raise CheckError(f'{module.name} {scan_in} ends at {where}')
                break
            if kind == 'flop':
                flops.append(where.name)
                length += 1
                inverted = not inverted
                net = module.pin_net(where, 'QN')
            else:
                inst, pin = where
                inner = blocks[inst.master][int(re.search(r'\[(\d+)\]', pin).group(1))]
                length += inner['length']
                inverted ^= inner['inverted']
                parts.append(f'{inst.name}.{pin}')
                net = module.pin_net(inst, pin.replace('scan_in', 'scan_out'))
            if net is None:
                raise CheckError(f'{module.name} {scan_in}: the chain stops open after {length} flops')
            if length > 200000:
                raise CheckError(f'{module.name} {scan_in}: the chain does not end')
        if length == 0:
            raise CheckError(f'{module.name} {scan_in}: the chain holds no flop')
        chains.append({'index': index, 'length': length, 'inverted': inverted, 'own': len(flops),
                       'flops': flops, 'through': parts})
    return sorted(chains, key=lambda chain: chain['index'])


def check_coverage(module, chains, used=()):
    problems = []
    on_chain = {}
    for chain in chains:
        for flop in chain['flops']:
            on_chain[flop] = on_chain.get(flop, 0) + 1
    scan_flops = [inst.name for inst in module.instances if netlist.SCAN_FLOP.match(inst.master)]
    # Spare flops stay off the chains until a fix uses them; a used one must be on a chain.
    used_flops = {name for name in used if name in scan_flops}
    spares = {name for name in scan_flops if name.startswith('spare_')} - used_flops
    left = sorted(set(scan_flops) - spares - set(on_chain))
    twice = sorted(name for name, count in on_chain.items() if count > 1)
    if left:
        problems.append(f'{len(left)} scan flops on no chain, such as {left[:3]}')
    if spares & set(on_chain):
        problems.append(f'{len(spares & set(on_chain))} spare flops on a chain')
    if twice:
        problems.append(f'{len(twice)} flops on two chains, such as {twice[:3]}')
    # The kit has no scan flop with an asynchronous reset, so the reset synchronizers' first stages
    # are the only flops that may stay off the chains.
    others = sorted(f'{inst.name} ({inst.master})' for inst in module.instances
                    if SEQUENTIAL.match(inst.master) and not netlist.SCAN_FLOP.match(inst.master))
    unscanned = [name for name in others if not ASYNC_FLOP.match(name.split('(')[-1])]
    if unscanned:
        problems.append(f'{len(unscanned)} flops without scan, such as {unscanned[:3]}')
    others += sorted(f'{name} (spare)' for name in spares)
    return problems, len(scan_flops), others


# HARNESS
def dut_instance(module, clocks, high):
    lines = [f'  {module.name} dut (']
    connections = []
    for port, direction in module.ports.items():
        if port in clocks:
            connections.append(f'    .{port}(clk)')
        elif port in ('scan_en', 'scan_mode', 'scan_in', 'scan_out'):
            connections.append(f'    .{port}({port})')
        elif direction == 'input':
            value = "1'b1" if port in high else "'0"
            connections.append(f'    .{port}({value})')
        elif direction == 'output':
            connections.append(f'    .{port}()')
        else:
            raise CheckError(f'{module.name}: port {port} is {direction}')
    lines.append(',\n'.join(connections))
    lines.append('  );')
    return '\n'.join(lines) + '\n'


def chain_table(chains):
    lengths = ', '.join(str(chain['length']) for chain in chains)
    inverted = ', '.join(str(int(chain['inverted'])) for chain in chains)
    return (f'localparam int CHAINS = {len(chains)};\n'
            f'localparam int PATTERN = {PATTERN};\n'
            f'localparam int MAX_LENGTH = {max(chain["length"] for chain in chains)};\n'
            f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n"
            f"localparam bit INVERTED [CHAINS] = '{{{inverted}}};\n")


def prepare(args):
    os.makedirs(args.out, exist_ok=True)
    for old in ('sim.log', 'chains.txt'):
        if os.path.exists(os.path.join(args.out, old)):
            os.remove(os.path.join(args.out, old))
    module = netlist.read_module(args.netlist, args.top)
    blocks = {}
    block_files = []
    used = {inst.master for inst in module.instances}
    for item in args.block:
        name, path = item.split('=')
        block = netlist.read_module(path, name)
        blocks[name] = {chain['index']: chain for chain in trace_chains(block, {})}
        module.block_outputs[name] = {port for port, way in block.ports.items() if way == 'output'}
        block_files.append(path)
        used |= {inst.master for inst in block.instances}

    chains = trace_chains(module, blocks)
    if [chain['index'] for chain in chains] != list(range(len(chains))):
        raise CheckError(f'{args.top}: scan_in is not numbered from 0')
    used_spares = []
    if args.used:
        with open(args.used) as handle:
            used_spares = [line.split('#')[0].strip() for line in handle if line.split('#')[0].strip()]
        names = {inst.name for inst in module.instances}
        unknown = [name for name in used_spares if not name.startswith('spare_') or name not in names]
        if unknown:
            raise CheckError(f'{args.top}: used spares not in the netlist: {unknown}')
    problems, flop_count, others = check_coverage(module, chains, used_spares)
    for name in sorted(used_spares):
        if any(name in chain['flops'] for chain in chains):
            index = next(chain['index'] for chain in chains if name in chain['flops'])
            print(f'{args.top}: used spare {name} is on chain {index}')

    cell_paths, models = write_cell_models(args.platform, args.out)
    # The project's own SRAM models; the kit's clock gate model wins over the project's RTL one.
    macros = {os.path.splitext(name)[0]: os.path.join(folder, name)
              for folder in [SIM_MODELS] + args.models for name in sorted(os.listdir(folder))}
    missing = sorted(master for master in used if master not in models and master not in macros and master not in blocks)
    if missing:
        problems.append(f'no simulation model for {missing}')
    macro_files = sorted(macros[master] for master in used if master in macros and master not in models)

    with open(os.path.join(args.out, 'scan_chains.svh'), 'w') as handle:
        handle.write(chain_table(chains))
    with open(os.path.join(args.out, 'scan_dut.svh'), 'w') as handle:
        handle.write(dut_instance(module, set(args.clock), set(args.high)))
    with open(os.path.join(args.out, 'files.f'), 'w') as handle:
        for path in cell_paths + macro_files + block_files + [args.netlist, os.path.join(os.path.dirname(__file__), 'scan_shift_tb.sv')]:
            handle.write(os.path.abspath(path) + '\n')
    with open(os.path.join(args.out, 'chains.txt'), 'w') as handle:
        for chain in chains:
            handle.write(f"{chain['index']} {chain['length']} {int(chain['inverted'])} {chain['own']} {' '.join(chain['through'])}\n")

    for chain in chains:
        through = f", through {' '.join(chain['through'])}" if chain['through'] else ''
        print(f"{args.top} chain {chain['index']:2d}: {chain['length']:5d} flops ({chain['own']} own{through}), "
              f"{'inverted' if chain['inverted'] else 'not inverted'} at scan_out")
    print(f'{args.top}: {flop_count} scan flops, {len(others)} flops off the chains'
          + (f' ({", ".join(others[:4])})' if others else ''))
    for problem in problems:
        print(f'FAIL  {args.top}: {problem}')
    return 1 if problems else 0


# JUDGE
RESULT = re.compile(r'^scan chain (\d+) length (\d+) inverted (\d) checked (\d+) wrong (\d+) unknown (\d+)$')


def judge(args):
    expected = {}
    with open(os.path.join(args.out, 'chains.txt')) as handle:
        for line in handle:
            index, length, inverted = line.split()[:3]
            expected[int(index)] = (int(length), int(inverted))
    seen = {}
    done = False
    log = os.path.join(args.out, 'sim.log')
    if not os.path.exists(log):
        print(f'FAIL  {args.top}: no simulation log {log}')
        return 1
    with open(log) as handle:
        for line in handle:
            line = line.strip()
            match = RESULT.match(line)
            if match:
                seen[int(match.group(1))] = tuple(int(value) for value in match.groups()[1:])
            elif line == 'scan shift done':
                done = True
    failures = 0
    for index, (length, inverted) in sorted(expected.items()):
        if index not in seen:
            print(f'FAIL  {args.top} chain {index}: no result in {log}')
            failures += 1
            continue
        got_length, got_inverted, checked, wrong, unknown = seen[index]
        ok = (got_length, got_inverted) == (length, inverted) and checked == PATTERN and wrong == 0 and unknown == 0
        print(f"{'pass' if ok else 'FAIL'}  {args.top} chain {index:2d}: {length} flops, {checked} bits shifted through, "
              f'{wrong} wrong, {unknown} unknown')
        failures += not ok
    extra = sorted(set(seen) - set(expected))
    if extra or not done:
        print(f'FAIL  {args.top}: ' + (f'results for unknown chains {extra}' if extra else 'the simulation did not finish'))
        failures += 1
    lengths = [length for length, _ in expected.values()]
    if failures:
        print(f'RESULT scan {args.top}: {failures} of {len(expected)} chains fail')
        return 1
    print(f'RESULT scan {args.top}: {len(expected)} chains of {min(lengths)} to {max(lengths)} flops shift {PATTERN} bits through')
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('step', choices=['prepare', 'judge'])
    parser.add_argument('--top', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--netlist')
    parser.add_argument('--block', action='append', default=[], help='NAME=NETLIST of a hardened block')
    parser.add_argument('--platform')
    parser.add_argument('--clock', action='append', default=[])
    parser.add_argument('--high', action='append', default=[])
    parser.add_argument('--used', help='file of spare cells that a fix has put into use')
    parser.add_argument('--models', action='append', default=[], help='another folder of SRAM models')
    args = parser.parse_args()
    try:
        if args.step == 'prepare':
            if not (args.netlist and args.platform):
                parser.error('prepare needs --netlist and --platform')
            return prepare(args)
        return judge(args)
    except (netlist.NetlistError, CheckError, OSError) as error:
        print(f'FAIL  {args.top}: {error}')
        return 1


if __name__ == '__main__':
    sys.exit(main())
