import re

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.X | re.S)

PHYSICAL = re.compile(r'^(TAPCELL|FILLER|DECAP)')
PASS_CELL = re.compile(r'^(BUF|HB\d|CKBUF)')
INVERTER = re.compile(r'^(INV|CKINV)')
SCAN_FLOP = re.compile(r'^SDF[HL]x')
OUTPUT_PINS = {'Y', 'QN', 'Q', 'GCLK', 'CON', 'SN', 'H', 'L'}


class NetlistError(Exception):
    pass


def tokens(text, path):
    position = 0
    found = []
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise NetlistError(f'{path}: cannot read "{text[position:position + 40]}"')
        position = match.end()
        kind = match.lastgroup
        if kind == 'space':
            continue
        value = match.group()
        if kind == 'escaped':
            kind, value = 'name', value[1:]
        found.append((kind, value))
    if position != len(text):
        raise NetlistError(f'{path}: cannot read "{text[position:position + 40]}"')
    return found


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.block_outputs = {}
        self._alias = None
        self._loads = None
        self._drivers = None

    def bits_of(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f'{name}[{i}]' for i in range(msb, lsb + step, step)]

    def port_bits(self, direction=None):
        return [bit for port, way in self.ports.items() if direction in (None, way) for bit in self.bits_of(port)]

    # CONNECTIVITY
    def net(self, bit):
        """Representative of a net bit, with assigns folded in."""
        if self._alias is None:
            self._alias = {}
            for left, right in self.assigns:
                a, b = self.net(left), self.net(right)
                if a != b:
                    self._alias[a] = b
        while bit in self._alias:
            bit = self._alias[bit]
        return bit

    def _index(self):
        self._loads = {}
        self._drivers = {}
        for inst in self.instances:
            for pin, bit in inst.pins.items():
                if bit is None:
                    continue
                net = self.net(bit)
                if inst.master in self.block_outputs:
                    output = pin.split('[')[0] in self.block_outputs[inst.master]
                else:
                    output = pin in OUTPUT_PINS
                table = self._drivers if output else self._loads
                table.setdefault(net, []).append((inst, pin))

    def loads(self, bit):
        if self._loads is None:
            self._index()
        return self._loads.get(self.net(bit), [])

    def drivers(self, bit):
        if self._drivers is None:
            self._index()
        return self._drivers.get(self.net(bit), [])

    def pin_net(self, inst, pin):
        bit = inst.pins.get(pin)
        return None if bit is None else self.net(bit)


class Parser:
    def __init__(self, items, path):
        self.items = items
        self.at = 0
        self.path = path

    def peek(self, offset=0):
        index = self.at + offset
        return self.items[index] if index < len(self.items) else (None, None)

    def take(self, value=None):
        kind, text = self.peek()
        if kind is None or (value is not None and text != value):
            raise NetlistError(f'{self.path}: expected "{value}", found "{text}" near token {self.at}')
        self.at += 1
        return text

    def skip_to(self, value):
        while self.peek()[1] != value:
            self.take()
        self.take(value)

    def range(self):
        if self.peek()[1] != '[':
            return None
        self.take('[')
        msb = int(self.take())
        self.take(':')
        lsb = int(self.take())
        self.take(']')
        return msb, lsb

    def expression(self, module):
        kind, text = self.peek()
        if text == '{':
            self.take('{')
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek()[1] == ',':
                    self.take(',')
                    continue
                self.take('}')
                return bits
        if kind == 'constant':
            self.take()
            size, value = text.split("'")
            base = value[0].lower()
            digits = value[1:].replace('_', '')
            width = int(size) if size else 32
            if base != 'b':
                raise NetlistError(f'{self.path}: constant {text} is not binary')
            return [f"1'b{d}" for d in digits.rjust(width, '0')[-width:]]
        if kind != 'name':
            raise NetlistError(f'{self.path}: unexpected "{text}" in a connection')
        name = self.take()
        if self.peek()[1] == '[':
            self.take('[')
            first = int(self.take())
            if self.peek()[1] == ':':
                self.take(':')
                last = int(self.take())
                self.take(']')
                step = -1 if first >= last else 1
                return [f'{name}[{i}]' for i in range(first, last + step, step)]
            self.take(']')
            return [f'{name}[{first}]']
        return module.bits_of(name)

    def module(self):
        self.take('module')
        module = Module(self.take())
        self.skip_to(';')
        while True:
            word = self.peek()[1]
            if word == 'endmodule':
                self.take()
                return module
            if word in ('input', 'output', 'inout', 'wire'):
                self.take()
                span = self.range()
                while True:
                    name = self.take()
                    if span:
                        module.ranges[name] = span
                    if word != 'wire':
                        module.ports[name] = word
                    if self.take() == ';':
                        break
                continue
            if word == 'assign':
                self.take()
                left = self.expression(module)
                self.take('=')
                right = self.expression(module)
                self.take(';')
                if len(left) != len(right):
                    raise NetlistError(f'{self.path}: assign of {len(right)} bits to {len(left)}')
                module.assigns += list(zip(left, right))
                continue
            self.instance(module)

    def instance(self, module):
        master = self.take()
        if self.peek()[1] == '#':
            raise NetlistError(f'{self.path}: parameters on {master} are not expected in a gate netlist')
        inst = Instance(master, self.take())
        self.take('(')
        while self.peek()[1] == '.':
            self.take('.')
            pin = self.take()
            self.take('(')
            bits = [] if self.peek()[1] == ')' else self.expression(module)
            self.take(')')
            if len(bits) == 1:
                inst.pins[pin] = bits[0]
            elif len(bits) > 1:
                for index, bit in enumerate(bits):
                    inst.pins[f'{pin}[{len(bits) - 1 - index}]'] = bit
            else:
                inst.pins[pin] = None
            if self.peek()[1] == ',':
                self.take(',')
        self.take(')')
        self.take(';')
        module.instances.append(inst)


def read(path):
    with open(path) as handle:
        text = handle.read()
    parser = Parser(tokens(text, path), path)
    modules = {}
    while parser.peek()[0] is not None:
        if parser.peek()[1] != 'module':
            raise NetlistError(f'{path}: expected a module, found "{parser.peek()[1]}"')
        module = parser.module()
        modules[module.name] = module
    if not modules:
        raise NetlistError(f'{path}: no module')
    return modules


def read_module(path, name):
    modules = read(path)
    if name not in modules:
        raise NetlistError(f'{path}: no module {name} (found {sorted(modules)})')
    return modules[name]


def vt_of(master):
    match = re.search(r'_ASAP7_75t_(R|L|SL)$', master)
    return match.group(1) if match else None
