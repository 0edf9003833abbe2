#!/usr/bin/env python3
import argparse
import ast
import csv
import math
import os
import re
import sys
from pathlib import Path

from ports import HandoffError, compress, match_bits, read_ports, read_text

SIGNOFF_SDC = '/opt/signoff/sdc.tcl'
MODES = ('func', 'shift')

TOP_INTERFACES = [
    ('read channel', ['rc_*']),
    ('detector', ['det_*']),
    ('register bus', ['ahb_*']),
    ('LDPC in', ['ldpc_n_*']),
    ('LDPC out', ['ldpc_s_*']),
    ('scan', ['scan_*']),
    ('clocks and resets', ['clk', 'hclk', 'rst_n', 'hresetn']),
]

BANK_GROUPS = [
    ('write bus', ['wr_*']),
    ('decision request and return', ['dec_*']),
    ('record port', ['rec_*']),
    ('drain port', ['drn_*']),
    ('control and status', ['cfg_*', 'abort', 'seg_done', 'idle', 'sat_event', 'floor_event']),
    ('scan', ['scan_*']),
    ('clock and reset', ['clk', 'rst_n']),
]


class SdcError(HandoffError):
    pass


COMPARISONS = {ast.Lt: lambda a, b: a < b, ast.LtE: lambda a, b: a <= b, ast.Gt: lambda a, b: a > b,
               ast.GtE: lambda a, b: a >= b, ast.Eq: lambda a, b: a == b, ast.NotEq: lambda a, b: a != b}


# TCL SUBSET
class Word:
    def __init__(self, parts, expand=False):
        self.parts = parts
        self.expand = expand


def skip_braces(text, start, line):
    depth = 0
    index = start
    while index < len(text):
        char = text[index]
        if char == '\\':
            index += 1
        elif char == '{':
            depth += 1
        elif char == '}':
            depth -= 1
            if depth == 0:
                return index, line
        elif char == '\n':
            line += 1
        index += 1
    raise SdcError(f'line {line}: missing close-brace')


def skip_bracket(text, start, line):
    depth = 0
    index = start
    while index < len(text):
        char = text[index]
        if char == '\\':
            index += 1
        elif char == '{':
            index, line = skip_braces(text, index, line)
        elif char == '[':
            depth += 1
        elif char == ']':
            depth -= 1
            if depth == 0:
                return index, line
        elif char == '\n':
            line += 1
        index += 1
    raise SdcError(f'line {line}: missing close-bracket')


ESCAPES = {'n': '\n', 't': '\t', '\n': ' '}


def parse_parts(text, index, line, stop):
    parts = []
    literal = ''
    while index < len(text) and not stop(text[index]):
        char = text[index]
        if char == '\\' and index + 1 < len(text):
            literal += ESCAPES.get(text[index + 1], text[index + 1])
            line += text[index + 1] == '\n'
            index += 2
        elif char == '$':
            braced = re.match(r'\$\{([^}]*)\}', text[index:])
            plain = re.match(r'\$((?:::)?[A-Za-z0-9_]+(?:::[A-Za-z0-9_]+)*)', text[index:])
            found = braced or plain
            if not found:
                literal += '$'
                index += 1
                continue
            if not braced and text[index + found.end():index + found.end() + 1] == '(':
                raise SdcError(f'line {line}: array variable ${found.group(1)}( is not supported')
            if literal:
                parts.append(('text', literal))
                literal = ''
            parts.append(('var', found.group(1)))
            index += found.end()
        elif char == '[':
            end, end_line = skip_bracket(text, index, line)
            if literal:
                parts.append(('text', literal))
                literal = ''
            parts.append(('command', text[index + 1:end], line))
            line = end_line
            index = end + 1
        else:
            literal += char
            line += char == '\n'
            index += 1
    if literal or not parts:
        parts.append(('text', literal))
    return parts, index, line


def parse_word(text, index, line):
    if text[index] == '{':
        end, end_line = skip_braces(text, index, line)
        parts = [('text', text[index + 1:end])]
        index = end + 1
        line = end_line
    elif text[index] == '"':
        parts, index, line = parse_parts(text, index + 1, line, lambda char: char == '"')
        if index >= len(text):
            raise SdcError(f'line {line}: missing close-quote')
        index += 1
    else:
        return parse_parts(text, index, line, lambda char: char in ' \t\r\n;')
    if index < len(text) and text[index] not in ' \t\r\n;]':
        raise SdcError(f'line {line}: extra characters after a close-brace or close-quote')
    return parts, index, line


def parse_script(text, line=1):
    commands = []
    index = 0
    while index < len(text):
        char = text[index]
        if char in ' \t\r;':
            index += 1
            continue
        if char == '\n':
            line += 1
            index += 1
            continue
        if char == '#':
            while index < len(text) and text[index] != '\n':
                index += 2 if text[index] == '\\' else 1
            continue

        start = line
        words = []
        while index < len(text) and text[index] not in '\n;':
            if text[index] in ' \t\r':
                index += 1
                continue
            if text.startswith('\\\n', index):
                index += 2
                line += 1
                continue
            expand = text.startswith('{*}', index) and index + 3 < len(text) and text[index + 3] not in ' \t\r\n;'
            if expand:
                index += 3
            parts, index, line = parse_word(text, index, line)
            words.append(Word(parts, expand))
        commands.append((start, words))
    return commands


def split_list(text):
    items = []
    index = 0
    while index < len(text):
        if text[index] in ' \t\r\n':
            index += 1
            continue
        if text[index] == '{':
            end, _ = skip_braces(text, index, 0)
            items.append(text[index + 1:end])
            index = end + 1
        else:
            end = index
            while end < len(text) and text[end] not in ' \t\r\n':
                end += 1
            items.append(text[index:end])
            index = end
    return items


# SDC OBJECTS
class PortRef:
    def __init__(self, name):
        self.name = name


class Ports:
    def __init__(self, names):
        self.names = list(dict.fromkeys(names))


class Clocks:
    def __init__(self, names):
        self.names = names


class LibCells:
    def __init__(self, patterns):
        self.patterns = patterns


class MeanArrival:
    def __init__(self, clock):
        self.clock = clock


def number(value, line):
    try:
        result = float(value)
    except (TypeError, ValueError):
        raise SdcError(f'line {line}: "{value}" is not a number')
    if not math.isfinite(result):
        raise SdcError(f'line {line}: "{value}" is not a finite number')
    return result


def text_of(value, line):
    if isinstance(value, str):
        return value
    if isinstance(value, list):
        return ' '.join('{' + item + '}' if re.search(r'\s', item) or not item else item
                        for item in (text_of(element, line) for element in value))
    raise SdcError(f'line {line}: a {type(value).__name__} object cannot be used as text')


def options(args, line, command, flags=(), valued=()):
    found = {}
    rest = []
    index = 0
    while index < len(args):
        arg = args[index]
        if isinstance(arg, str) and arg.startswith('-') and not re.fullmatch(r'-[0-9.]+(e-?\d+)?', arg):
            if arg in flags:
                found[arg] = True
            elif arg in valued:
                if index + 1 >= len(args):
                    raise SdcError(f'line {line}: {command} {arg} needs a value')
                found[arg] = args[index + 1]
                index += 1
            else:
                raise SdcError(f'line {line}: {command} option {arg} is not understood')
        else:
            rest.append(arg)
        index += 1
    return found, rest


class Sdc:
    def __init__(self, path, ports):
        self.path = path
        self.ports = ports
        self.direction = {bit: port.direction for port in ports for bit in port.bits}
        self.variables = {}
        self.sourced = False
        self.clocks = {}
        self.delays = {}
        self.case = {}
        self.driver = {}
        self.load = {}
        self.max_delay = {}
        self.bounds = {}
        self.false_hold = set()
        self.crossings = []
        self.derates = []

    # EVALUATION
    def run(self):
        text = read_text(self.path)
        units = re.search(r'^# UNITS (\S+) (\S+)\s*$', text, re.M)
        if not units or units.groups() != ('ps', 'fF'):
            raise SdcError(f'{self.path}: no "# UNITS ps fF" line, so its numbers cannot be read')
        try:
            self.evaluate(text, 1)
        except SdcError as error:
            raise SdcError(f'{self.path}: {error}')

    def evaluate(self, text, line):
        result = ''
        for start, words in parse_script(text, line):
            args = []
            for word in words:
                value = self.substitute(word.parts, start)
                if word.expand:
                    args.extend(self.as_list(value, start))
                else:
                    args.append(value)
            if not args:
                continue
            name = text_of(args[0], start)
            handler = getattr(self, 'command_' + name, None)
            if handler is None:
                raise SdcError(f'line {start}: command "{name}" is not understood')
            result = handler(args[1:], start)
        return result

    def substitute(self, parts, line):
        values = []
        for part in parts:
            if part[0] == 'text':
                values.append(part[1])
            elif part[0] == 'var':
                if part[1] not in self.variables:
                    raise SdcError(f'line {line}: no variable {part[1]}')
                values.append(self.variables[part[1]])
            else:
                values.append(self.evaluate(part[1], part[2]))
        if len(values) == 1:
            return values[0]
        return ''.join(text_of(value, line) for value in values)

    def as_list(self, value, line):
        if isinstance(value, list):
            return value
        if isinstance(value, Ports):
            return [PortRef(name) for name in value.names]
        if isinstance(value, str):
            return split_list(value)
        raise SdcError(f'line {line}: a {type(value).__name__} object is not a list')

    def resolve_ports(self, value, line):
        if isinstance(value, Ports):
            return value.names
        if isinstance(value, PortRef):
            return [value.name]
        names = []
        for item in self.as_list(value, line):
            if isinstance(item, (Ports, PortRef)):
                names.extend(self.resolve_ports(item, line))
                continue
            pattern = text_of(item, line)
            found = match_bits(self.ports, pattern)
            if not found:
                raise SdcError(f'line {line}: get_ports {pattern} matches no port')
            names.extend(found)
        return names

    def resolve_clocks(self, value, line):
        if isinstance(value, Clocks):
            return value.names
        raise SdcError(f'line {line}: expected [get_clocks ...]')

    # TCL COMMANDS
    def command_set(self, args, line):
        if len(args) == 1:
            name = text_of(args[0], line)
            if name not in self.variables:
                raise SdcError(f'line {line}: no variable {name}')
            return self.variables[name]
        if len(args) != 2:
            raise SdcError(f'line {line}: set takes a name and a value')
        self.variables[text_of(args[0], line)] = args[1]
        return args[1]

    # The constraints take the core period from the environment (a speed grade), and derive budgets from
    # it with plain arithmetic. Only that much of expr and info is understood.
    def command_info(self, args, line):
        words = [text_of(arg, line) for arg in args]
        found = re.fullmatch(r'::env\((\w+)\)', words[1]) if len(words) == 2 and words[0] == 'exists' else None
        if not found:
            raise SdcError(f'line {line}: info is understood only as "info exists ::env(NAME)"')
        return '1' if os.environ.get(found.group(1), '') != '' else '0'

    def command_expr(self, args, line):
        text = ' '.join(text_of(arg, line) for arg in args).strip()
        text = re.sub(r'\[([^\[\]]*)\]', lambda found: text_of(self.evaluate(found.group(1), line), line), text)
        choice = re.fullmatch(r'(.+?)\s\?\s(.+?)\s:\s(.+)', text)
        if choice:
            text = choice.group(2) if self.arithmetic(choice.group(1), line) else choice.group(3)
        value = self.arithmetic(text, line)
        return str(int(value)) if float(value).is_integer() else repr(float(value))

    def arithmetic(self, text, line):
        def variable(found):
            name = found.group(1) or found.group(2)
            if found.group(1):
                if os.environ.get(name, '') == '':
                    raise SdcError(f'line {line}: no environment variable {name}')
                return os.environ[name]
            if name not in self.variables:
                raise SdcError(f'line {line}: no variable {name}')
            return text_of(self.variables[name], line)
        text = re.sub(r'\$::env\((\w+)\)|\$(\w+)', variable, text)
        try:
            tree = ast.parse(text.strip(), mode='eval')
        except SyntaxError:
            raise SdcError(f'line {line}: expression "{text}" cannot be read')

        def value(node):
            if isinstance(node, ast.Expression):
                return value(node.body)
            if isinstance(node, ast.Constant) and isinstance(node.value, (int, float)):
                return node.value
            if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.USub):
                return -value(node.operand)
            if isinstance(node, ast.BinOp) and type(node.op) in (ast.Add, ast.Sub, ast.Mult, ast.Div):
                left, right = value(node.left), value(node.right)
                return {ast.Add: left + right, ast.Sub: left - right, ast.Mult: left * right}.get(
                    type(node.op), left / right if type(node.op) is ast.Div and right else math.nan)
            if isinstance(node, ast.Compare) and len(node.ops) == 1 and type(node.ops[0]) in COMPARISONS:
                return int(COMPARISONS[type(node.ops[0])](value(node.left), value(node.comparators[0])))
            if isinstance(node, ast.Call) and isinstance(node.func, ast.Name) and node.func.id == 'round' \
                    and len(node.args) == 1:
                return math.floor(value(node.args[0]) + 0.5)
            raise SdcError(f'line {line}: expression "{text}" holds more than plain arithmetic')
        result = value(tree)
        if not math.isfinite(result):
            raise SdcError(f'line {line}: expression "{text}" has no finite value')
        return result

    # A grade's own constraints stand in "if {arithmetic} {commands}", without else.
    def command_if(self, args, line):
        if len(args) != 2:
            raise SdcError(f'line {line}: if is understood only with a condition and one body')
        if self.arithmetic(text_of(args[0], line), line):
            return self.evaluate(text_of(args[1], line), line)
        return ''

    def command_source(self, args, line):
        if len(args) != 1 or text_of(args[0], line) != SIGNOFF_SDC:
            raise SdcError(f'line {line}: only {SIGNOFF_SDC} can be sourced')
        self.sourced = True
        return ''

    def command_concat(self, args, line):
        result = []
        for arg in args:
            result.extend(self.as_list(arg, line))
        return result

    def command_lsearch(self, args, line):
        found, rest = options(args, line, 'lsearch', flags=('-all', '-inline', '-not', '-exact', '-glob'))
        if len(rest) != 2 or not found.get('-inline'):
            raise SdcError(f'line {line}: lsearch is understood only with -inline, a list and a pattern')
        items = [text_of(item, line) for item in self.as_list(rest[0], line)]
        pattern = text_of(rest[1], line)
        if found.get('-exact'):
            hits = [item == pattern for item in items]
        else:
            matcher = re.compile(''.join({'*': '.*', '?': '.'}.get(char, re.escape(char)) for char in pattern) + r'\Z')
            hits = [bool(matcher.match(item)) for item in items]
        chosen = [item for item, hit in zip(items, hits) if hit != bool(found.get('-not'))]
        if found.get('-all'):
            return chosen
        return chosen[0] if chosen else ''

    def command_lmap(self, args, line):
        if len(args) != 3:
            raise SdcError(f'line {line}: lmap is understood only with one variable, one list and a body')
        name = text_of(args[0], line)
        body = text_of(args[2], line)
        result = []
        for item in self.as_list(args[1], line):
            self.variables[name] = item
            result.append(self.evaluate(body, line))
        return result

    # SDC QUERIES
    def command_get_ports(self, args, line):
        found, rest = options(args, line, 'get_ports')
        if len(rest) != 1:
            raise SdcError(f'line {line}: get_ports takes one list of patterns')
        return Ports(self.resolve_ports(rest[0], line))

    def command_get_clocks(self, args, line):
        found, rest = options(args, line, 'get_clocks')
        if len(rest) != 1:
            raise SdcError(f'line {line}: get_clocks takes one list of names')
        names = [text_of(item, line) for item in self.as_list(rest[0], line)]
        for name in names:
            if name not in self.clocks:
                raise SdcError(f'line {line}: no clock {name}')
        return Clocks(names)

    def command_get_lib_cells(self, args, line):
        found, rest = options(args, line, 'get_lib_cells')
        if len(rest) != 1:
            raise SdcError(f'line {line}: get_lib_cells takes one list of patterns')
        return LibCells([text_of(item, line) for item in self.as_list(rest[0], line)])

    def command_get_full_name(self, args, line):
        if len(args) != 1 or not isinstance(args[0], PortRef):
            raise SdcError(f'line {line}: get_full_name is understood only on one port')
        return args[0].name

    def command_all_inputs(self, args, line):
        found, rest = options(args, line, 'all_inputs', flags=('-no_clocks',))
        if rest:
            raise SdcError(f'line {line}: all_inputs takes no arguments')
        sources = {bit for clock in self.clocks.values() for bit in clock['sources']}
        return Ports([bit for bit, direction in self.direction.items()
                      if direction in ('input', 'inout') and not (found.get('-no_clocks') and bit in sources)])

    def command_all_outputs(self, args, line):
        if args:
            raise SdcError(f'line {line}: all_outputs takes no arguments')
        return Ports([bit for bit, direction in self.direction.items() if direction in ('output', 'inout')])

    def command_at_mean_arrival(self, args, line):
        if not self.sourced:
            raise SdcError(f'line {line}: at_mean_arrival is used before {SIGNOFF_SDC} is sourced')
        if len(args) != 1:
            raise SdcError(f'line {line}: at_mean_arrival takes one clock')
        clock = text_of(args[0], line)
        if clock not in self.clocks:
            raise SdcError(f'line {line}: no clock {clock}')
        return ['-clock', clock, '-reference_pin', MeanArrival(clock)]

    # CLOCKS
    def command_create_clock(self, args, line):
        found, rest = options(args, line, 'create_clock', valued=('-name', '-period'))
        if '-name' not in found or '-period' not in found or len(rest) != 1:
            raise SdcError(f'line {line}: create_clock is understood only with -name, -period and one port list')
        name = text_of(found['-name'], line)
        if name in self.clocks:
            raise SdcError(f'line {line}: clock {name} is defined twice')
        self.clocks[name] = {'period': number(found['-period'], line), 'sources': self.resolve_ports(rest[0], line),
                             'setup': 0.0, 'hold': 0.0}
        return ''

    def command_set_clock_uncertainty(self, args, line):
        found, rest = options(args, line, 'set_clock_uncertainty', flags=('-setup', '-hold'))
        if len(rest) != 2:
            raise SdcError(f'line {line}: set_clock_uncertainty takes a value and [get_clocks ...]')
        value = number(rest[0], line)
        sides = [side for side in ('setup', 'hold') if found.get('-' + side)] or ['setup', 'hold']
        for clock in self.resolve_clocks(rest[1], line):
            for side in sides:
                self.clocks[clock][side] = value
        return ''

    def command_set_timing_derate(self, args, line):
        found, rest = options(args, line, 'set_timing_derate', flags=('-early', '-late', '-cell_delay', '-net_delay'))
        if len(rest) not in (1, 2) or ('-early' in found) == ('-late' in found):
            raise SdcError(f'line {line}: set_timing_derate needs exactly one of -early and -late, and a value')
        if len(rest) == 2 and not isinstance(rest[1], LibCells):
            raise SdcError(f'line {line}: set_timing_derate is understood only on [get_lib_cells ...]')
        self.derates.append((sorted(found), number(rest[0], line)))
        return ''

    # MODE
    def command_set_case_analysis(self, args, line):
        if len(args) != 2 or text_of(args[0], line) not in ('0', '1'):
            raise SdcError(f'line {line}: set_case_analysis is understood only as 0 or 1 on ports')
        for bit in self.resolve_ports(args[1], line):
            self.case[bit] = text_of(args[0], line)
        return ''

    # PORT DRIVE AND LOAD
    def command_set_driving_cell(self, args, line):
        found, rest = options(args, line, 'set_driving_cell', valued=('-lib_cell', '-pin'))
        if '-lib_cell' not in found or len(rest) != 1:
            raise SdcError(f'line {line}: set_driving_cell is understood only with -lib_cell and one port list')
        cell = text_of(found['-lib_cell'], line)
        if '-pin' in found:
            cell += '/' + text_of(found['-pin'], line)
        for bit in self.resolve_ports(rest[0], line):
            self.driver[bit] = cell
        return ''

    def command_set_load(self, args, line):
        found, rest = options(args, line, 'set_load')
        if len(rest) != 2:
            raise SdcError(f'line {line}: set_load takes a value and one port list')
        value = number(rest[0], line)
        for bit in self.resolve_ports(rest[1], line):
            self.load[bit] = value
        return ''

    # PORT BUDGETS
    def port_delay(self, args, line, direction):
        command = f'set_{direction}_delay'
        found, rest = options(args, line, command, flags=('-max', '-min'), valued=('-clock', '-reference_pin'))
        if '-clock' not in found or len(rest) != 2:
            raise SdcError(f'line {line}: {command} is understood only with -clock, a value and one port list')
        clock = text_of(found['-clock'], line)
        if clock not in self.clocks:
            raise SdcError(f'line {line}: no clock {clock}')
        reference = found.get('-reference_pin')
        if reference is None:
            reference = f'{clock} edge at its port'
        elif isinstance(reference, MeanArrival) and reference.clock == clock:
            reference = f'mean {clock} arrival at the port registers (at_mean_arrival)'
        else:
            raise SdcError(f'line {line}: {command} -reference_pin is understood only from at_mean_arrival {clock}')
        value = number(rest[0], line)
        sides = [side for side in ('min', 'max') if found.get('-' + side)] or ['min', 'max']

        for bit in self.resolve_ports(rest[1], line):
            if self.direction[bit] not in (direction, 'inout'):
                raise SdcError(f'line {line}: {command} on {bit}, which is an {self.direction[bit]}')
            entry = self.delays.setdefault(bit, {'direction': direction, 'clock': clock, 'reference': reference})
            if (entry['direction'], entry['clock'], entry['reference']) != (direction, clock, reference):
                raise SdcError(f'line {line}: {bit} already has an {entry["direction"]} delay on {entry["clock"]} '
                               f'from another reference, and a second one is not expressed here')
            for side in sides:
                entry[side] = value
        return ''

    def command_set_input_delay(self, args, line):
        return self.port_delay(args, line, 'input')

    def command_set_output_delay(self, args, line):
        return self.port_delay(args, line, 'output')

    # RESETS AND CROSSINGS
    def command_set_max_delay(self, args, line):
        found, rest = options(args, line, 'set_max_delay', flags=('-ignore_clock_latency',), valued=('-from', '-to'))
        if len(rest) != 1 or '-from' not in found:
            raise SdcError(f'line {line}: set_max_delay is understood only with a value and -from')
        value = number(rest[0], line)
        origin = found['-from']
        if isinstance(origin, Clocks):
            if not isinstance(found.get('-to'), Clocks):
                raise SdcError(f'line {line}: set_max_delay from clocks is understood only to clocks')
            self.crossings.append((origin.names, found['-to'].names, value))
            return ''
        if isinstance(found.get('-to'), Clocks):
            for bit in self.resolve_ports(origin, line):
                self.bounds.setdefault(bit, []).append((value, found['-to'].names))
            return ''
        if '-to' in found:
            raise SdcError(f'line {line}: set_max_delay from ports is understood only without -to or to clocks')
        for bit in self.resolve_ports(origin, line):
            self.max_delay[bit] = (value, bool(found.get('-ignore_clock_latency')))
        return ''

    def command_set_false_path(self, args, line):
        found, rest = options(args, line, 'set_false_path', flags=('-hold',), valued=('-from', '-to'))
        if rest or not found.get('-hold') or '-from' not in found:
            raise SdcError(f'line {line}: set_false_path is understood only as -hold with -from')
        origin = found['-from']
        if isinstance(origin, Clocks):
            if not isinstance(found.get('-to'), Clocks):
                raise SdcError(f'line {line}: set_false_path from clocks is understood only to clocks')
            return ''
        if '-to' in found:
            raise SdcError(f'line {line}: set_false_path from ports is understood only without -to')
        self.false_hold.update(self.resolve_ports(origin, line))
        return ''


# TABLES
def fmt(value):
    if value is None:
        return ''
    return str(int(value)) if float(value).is_integer() else f'{value:.3f}'.rstrip('0')


def classify(ports, groups, level):
    owner = {}
    for group, patterns in groups:
        for pattern in patterns:
            for bit in match_bits(ports, pattern):
                if bit in owner and owner[bit] != group:
                    raise HandoffError(f'{level}: {bit} is in both "{owner[bit]}" and "{group}"')
                owner[bit] = group
    loose = [bit for port in ports for bit in port.bits if bit not in owner]
    if loose:
        raise HandoffError(f'{level}: ports in no interface: {compress(loose, ports)}')
    return owner


def port_entry(sdc, bit):
    """One bit's constraint in a mode, or None when it has none."""
    notes = []
    if bit in sdc.case:
        notes.append(f'case analysis {sdc.case[bit]}')
    entry = {'direction': sdc.direction[bit], 'clock': '', 'reference': '', 'min': None, 'max': None}
    clock = next((name for name, clock in sdc.clocks.items() if bit in clock['sources']), None)

    if clock:
        entry['constraint'] = 'clock'
        entry['clock'] = clock
        period = sdc.clocks[clock]
        notes.append(f'period {fmt(period["period"])} ps, uncertainty {fmt(period["setup"])} ps setup '
                     f'and {fmt(period["hold"])} ps hold')
    elif bit in sdc.delays:
        delay = sdc.delays[bit]
        for side in ('min', 'max'):
            if side not in delay:
                raise HandoffError(f'{sdc.path}: {bit} has no {side} {delay["direction"]} delay')
        entry.update(constraint=delay['direction'] + '_delay', clock=delay['clock'], reference=delay['reference'],
                     min=delay['min'], max=delay['max'])
    elif bit in sdc.max_delay:
        value, ignore = sdc.max_delay[bit]
        entry.update(constraint='max_delay', max=value,
                     reference='port, clock latency ignored' if ignore else 'port, with clock latency')
        if bit in sdc.false_hold:
            notes.append('hold is a false path')
    elif bit in sdc.case:
        entry['constraint'] = 'case_analysis'
    else:
        return None

    for value, clocks in sdc.bounds.get(bit, []):
        notes.append(f'max delay {fmt(value)} ps to the {" and ".join(clocks)} registers')
    entry['driving_cell'] = sdc.driver.get(bit, '') if entry['direction'] != 'output' else ''
    entry['load_ff'] = fmt(sdc.load.get(bit)) if entry['direction'] != 'input' else ''
    entry['note'] = '; '.join(notes)
    return entry


def rows_for(sdcs, ports, groups, level):
    owner = classify(ports, groups, level)
    rows = []
    missing = {mode: [] for mode in MODES}
    for group, _ in groups:
        for mode in MODES:
            sdc = sdcs[mode]
            grouped = {}
            for port in ports:
                for bit in port.bits:
                    if owner[bit] != group:
                        continue
                    entry = port_entry(sdc, bit)
                    if entry is None:
                        missing[mode].append(bit)
                        continue
                    key = tuple(sorted((name, str(value)) for name, value in entry.items()))
                    grouped.setdefault(key, (entry, []))[1].append(bit)
            for entry, bits in grouped.values():
                rows.append(dict(entry, interface=group, mode=mode, ports=compress(bits, ports), count=len(bits),
                                 sdc=sdc))
    lacking = [f'{compress(bits, ports)} in {mode} mode' for mode, bits in missing.items() if bits]
    if lacking:
        raise HandoffError(f'{level}: ports without a delay or other constraint: {", ".join(lacking)}')
    return rows


TOP_COLUMNS = ['interface', 'ports', 'direction', 'mode', 'constraint', 'clock', 'reference',
               'min_ps', 'max_ps', 'driving_cell', 'load_ff', 'note']
BANK_COLUMNS = ['group', 'ports', 'direction', 'mode', 'clock', 'period_ps', 'setup_uncertainty_ps',
                'top_min_ps', 'top_max_ps', 'bank_ps', 'note']


def top_table(rows):
    return [{'interface': row['interface'], 'ports': row['ports'], 'direction': row['direction'],
             'mode': row['mode'], 'constraint': row['constraint'], 'clock': row['clock'],
             'reference': row['reference'], 'min_ps': fmt(row['min']), 'max_ps': fmt(row['max']),
             'driving_cell': row['driving_cell'], 'load_ff': row['load_ff'], 'note': row['note']} for row in rows]


def bank_table(rows):
    table = []
    for row in rows:
        clock = row['sdc'].clocks.get(row['clock'])
        line = {'group': row['interface'], 'ports': row['ports'], 'direction': row['direction'], 'mode': row['mode'],
                'clock': row['clock'], 'period_ps': fmt(clock['period']) if clock else '',
                'setup_uncertainty_ps': '', 'top_min_ps': '', 'top_max_ps': '', 'bank_ps': '', 'note': row['note']}
        if row['constraint'] in ('input_delay', 'output_delay'):
            share = clock['period'] - row['max'] - clock['setup']
            if share <= 0:
                raise HandoffError(f'{row["sdc"].path}: {row["ports"]} leaves the bank {fmt(share)} ps')
            line.update(setup_uncertainty_ps=fmt(clock['setup']), top_min_ps=fmt(row['min']),
                        top_max_ps=fmt(row['max']), bank_ps=fmt(share))
        elif row['constraint'] != 'clock':
            raise HandoffError(f'{row["sdc"].path}: {row["ports"]} has a {row["constraint"]} but no budget')
        table.append(line)
    return table


# OUTPUT
def write_csv(path, columns, table):
    with open(path, 'w', newline='') as handle:
        writer = csv.DictWriter(handle, fieldnames=columns, lineterminator='\n')
        writer.writeheader()
        writer.writerows(table)


def rst_table(columns, table):
    widths = [max([len(column)] + [len(row[column]) for row in table]) for column in columns]
    rule = '  '.join('=' * width for width in widths)
    lines = [rule, '  '.join(column.ljust(width) for column, width in zip(columns, widths)).rstrip(), rule]
    for row in table:
        cells = [(row[column] or '..' if index == 0 else row[column]).ljust(width)
                 for index, (column, width) in enumerate(zip(columns, widths))]
        lines.append('  '.join(cells).rstrip())
    lines.append(rule)
    return '\n'.join(lines)


def write_rst(path, top, bank, sdcs):
    clocks = []
    for level, modes in (('rcb_top', sdcs['top']), ('rcb_bank', sdcs['bank'])):
        for mode in MODES:
            for name, clock in modes[mode].clocks.items():
                clocks.append({'level': level, 'mode': mode, 'clock': name, 'period_ps': fmt(clock['period']),
                               'setup_uncertainty_ps': fmt(clock['setup']), 'hold_uncertainty_ps': fmt(clock['hold'])})

    text = f"""Retry combiner port budgets
===========================

The retry combiner times every clocked port against a register at the pin. Each budget below is the
outside's share of the period, taken from the constraints of both modes (func and shift). Delays are
counted from the mean clock arrival at the port registers, which the sign-off command's SDC procedure
``at_mean_arrival`` gives as the reference. Inputs are driven by the cell named and outputs see the
load named, in the block's own sign-off. All times are in ps and loads in fF.

Clocks
------

{rst_table(list(clocks[0]), clocks)}

Top level
---------

{rst_table(TOP_COLUMNS, top)}

Bank
----

The bank's share is what is left of the period after the top's share (the bank's input or output
delay) and the setup uncertainty. Derates are not taken off it.

{rst_table(BANK_COLUMNS, bank)}
"""
    Path(path).write_text(text)


def main():
    parser = argparse.ArgumentParser(description='Port budget tables from both levels\' constraints.')
    parser.add_argument('--constraints', default='constraints', help='folder with rcb_{top,bank}.{func,shift}.sdc')
    parser.add_argument('--top-ports', required=True, help='netlist (.v) or DEF of rcb_top')
    parser.add_argument('--bank-ports', required=True, help='netlist (.v) or DEF of rcb_bank')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    try:
        sdcs = {}
        ports = {'top': read_ports(args.top_ports, 'rcb_top'), 'bank': read_ports(args.bank_ports, 'rcb_bank')}
        for level in ('top', 'bank'):
            sdcs[level] = {}
            for mode in MODES:
                sdc = Sdc(Path(args.constraints) / f'rcb_{level}.{mode}.sdc', ports[level])
                sdc.run()
                sdcs[level][mode] = sdc

        top = top_table(rows_for(sdcs['top'], ports['top'], TOP_INTERFACES, 'rcb_top'))
        bank = bank_table(rows_for(sdcs['bank'], ports['bank'], BANK_GROUPS, 'rcb_bank'))
    except HandoffError as error:
        print(f'budgets: FAIL: {error}', file=sys.stderr)
        return 1

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_csv(out / 'rcb_top_budgets.csv', TOP_COLUMNS, top)
    write_csv(out / 'rcb_bank_budgets.csv', BANK_COLUMNS, bank)
    write_rst(out / 'budgets.rst', top, bank, sdcs)
    print(f'budgets: {len(top)} top rows, {len(bank)} bank rows in {out}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
