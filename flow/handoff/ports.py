import re
from pathlib import Path


class HandoffError(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise HandoffError(f'cannot read {path}: {error}')


def bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f'{name}[{index}]' for index in range(msb, lsb + step, step)]


class Port:
    def __init__(self, name, direction, msb=None, lsb=None):
        self.name = name
        self.direction = direction
        self.msb = msb
        self.lsb = lsb
        self.bits = bits(name, msb, lsb)


# VERILOG
def netlist_ports(path, design):
    text = re.sub(r'//[^\n]*|/\*.*?\*/', ' ', read_text(path), flags=re.S)
    module = re.search(rf'\bmodule\s+{re.escape(design)}\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;(.*?)\bendmodule\b', text, re.S)
    if not module:
        raise HandoffError(f'{path}: no module {design}')
    header, body = module.groups()
    if re.search(r'\b(input|output|inout)\b', header):
        raise HandoffError(f'{path}: module {design} declares its ports in the header, which is not read here')
    names = [name.strip() for name in header.split(',') if name.strip()]

    declared = {}
    for match in re.finditer(r'\b(input|output|inout)\b\s*(?:wire\s+|logic\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?([^;]*);', body):
        direction, msb, lsb, rest = match.groups()
        for name in rest.split(','):
            name = name.strip()
            if not re.fullmatch(r'[A-Za-z_][A-Za-z0-9_$]*', name):
                raise HandoffError(f'{path}: cannot read the port declaration "{match.group(0).strip()}"')
            declared[name] = Port(name, direction, None if msb is None else int(msb), None if lsb is None else int(lsb))

    missing = [name for name in names if name not in declared]
    if missing:
        raise HandoffError(f'{path}: ports without a direction: {" ".join(missing)}')
    return [declared[name] for name in names]


# DEF
def def_ports(path, design):
    text = read_text(path)
    found = re.search(r'^DESIGN (\S+) ;', text, re.M)
    if not found or found.group(1) != design:
        raise HandoffError(f'{path}: not a DEF of {design}')
    body = re.search(r'^PINS \d+ ;\n(.*?)^END PINS', text, re.M | re.S)
    if not body:
        raise HandoffError(f'{path}: no PINS section')

    buses = {}
    order = []
    for item in re.findall(r'^\s*- (.*?);\s*$', body.group(1), re.M | re.S):
        words = item.split()
        if '+ SPECIAL' in item:
            continue
        direction = re.search(r'\+ DIRECTION (\S+)', item)
        if not direction:
            raise HandoffError(f'{path}: pin {words[0]} has no direction')
        bit = re.fullmatch(r'(.+)\[(\d+)\]', words[0])
        name, index = (bit.group(1), int(bit.group(2))) if bit else (words[0], None)
        if name not in buses:
            buses[name] = (direction.group(1).lower(), [])
            order.append(name)
        buses[name][1].append(index)

    ports = []
    for name in order:
        direction, indices = buses[name]
        if indices == [None]:
            ports.append(Port(name, direction))
        elif None in indices:
            raise HandoffError(f'{path}: {name} is both a scalar and a bus')
        else:
            ports.append(Port(name, direction, max(indices), min(indices)))
            if len(set(indices)) != max(indices) - min(indices) + 1:
                raise HandoffError(f'{path}: bus {name} has gaps')
    return ports


def read_ports(path, design):
    reader = def_ports if str(path).endswith('.def') else netlist_ports
    ports = reader(path, design)
    if not ports:
        raise HandoffError(f'{path}: {design} has no ports')
    return ports


# NAMES
def glob_pattern(pattern):
    """Match * and ? only. Brackets are literal, as in bus bit names."""
    parts = [{'*': '.*', '?': '.'}.get(char, re.escape(char)) for char in pattern]
    return re.compile(''.join(parts) + r'\Z')


def match_bits(ports, pattern):
    matcher = glob_pattern(pattern)
    found = []
    for port in ports:
        if matcher.match(port.name):
            found.extend(port.bits)
        else:
            found.extend(bit for bit in port.bits if matcher.match(bit))
    return found


def bit_key(bit):
    match = re.fullmatch(r'(.+)\[(\d+)\]', bit)
    return (match.group(1), int(match.group(2))) if match else (bit, None)


def compress(bit_names, ports):
    """Bus ranges such as scan_in[18:0], in the port list's order."""
    chosen = {}
    for bit in bit_names:
        name, index = bit_key(bit)
        chosen.setdefault(name, set()).add(index)

    words = []
    for port in ports:
        if port.name not in chosen:
            continue
        indices = chosen[port.name]
        if indices == {None}:
            words.append(port.name)
            continue
        run = []
        for index in sorted(indices, reverse=True):
            if run and index != run[-1] - 1:
                words.append(bus_range(port.name, run))
                run = []
            run.append(index)
        words.append(bus_range(port.name, run))
    return ' '.join(words)


def bus_range(name, run):
    return f'{name}[{run[0]}]' if len(run) == 1 else f'{name}[{run[0]}:{run[-1]}]'
