#!/usr/bin/env python3
# Liberty cell reader and simulation models

import argparse
import itertools
import re
import sys

TOKEN = re.compile(
    r'(?P<group>[A-Za-z_]\w*)\s*\((?P<args>[^)]*)\)\s*\{'
    r'|(?P<close>\})'
    r'|(?P<name>[A-Za-z_]\w*)\s*:\s*(?P<value>"[^"]*"|[^;\n]*?)\s*;')


class Cell:
    def __init__(self, name):
        self.name = name
        self.area = 0.0
        self.pins = {}
        self.sequential = []
        self.clock_gate = False

    def inputs(self):
        return [pin for pin, attrs in self.pins.items() if attrs.get('direction') == 'input']

    def outputs(self):
        return [pin for pin, attrs in self.pins.items() if attrs.get('direction') == 'output']

    def is_storage(self):
        return bool(self.sequential) or self.clock_gate

    def constant_output(self):
        functions = [self.pins[pin].get('function') for pin in self.outputs()]
        if len(functions) == 1 and functions[0] in ('0', '1'):
            return int(functions[0])
        return None

    def async_pins(self):
        pins = set()
        for storage in self.sequential:
            for key in ('clear', 'preset'):
                if key in storage:
                    pins.update(variables(storage[key]))
        return pins


def read(path):
    with open(path) as handle:
        text = re.sub(r'/\*.*?\*/', '', handle.read(), flags=re.S)
    text = text.replace('\\\n', ' ')

    cells = {}
    stack = []
    for match in TOKEN.finditer(text):
        if match.group('group'):
            kind = match.group('group')
            arg = match.group('args').strip().strip('"')
            stack.append((kind, arg, {}))
            if kind == 'cell':
                cells[arg] = Cell(arg)
            continue
        if match.group('close'):
            if not stack:
                continue
            kind, arg, attrs = stack.pop()
            cell = cell_of(stack, cells)
            if cell is None or any(parent == 'test_cell' for parent, _, _ in stack):
                continue
            if kind in ('pin', 'bus') and stack[-1][0] == 'cell':
                cell.pins[arg] = attrs
            elif kind in ('ff', 'latch'):
                names = [name.strip().strip('"') for name in arg.split(',')]
                attrs.update(kind=kind, outputs=names)
                cell.sequential.append(attrs)
            continue
        if not stack:
            continue
        name = match.group('name')
        value = match.group('value').strip().strip('"')
        kind, arg, attrs = stack[-1]
        attrs[name] = value
        if kind == 'cell':
            cell = cells[arg]
            if name == 'area':
                cell.area = float(value)
            elif name == 'clock_gating_integrated_cell':
                cell.clock_gate = True
    return cells


def cell_of(stack, cells):
    for kind, arg, _ in reversed(stack):
        if kind == 'cell':
            return cells.get(arg)
    return None


def variables(expression):
    return [name for name in re.findall(r'[A-Za-z_]\w*', expression)]


def evaluate(expression, values):
    text = expression.replace('!', ' not ').replace('*', ' and ').replace('+', ' or ')
    text = re.sub(r"([A-Za-z_]\w*)'", r' not \1', text)
    text = text.replace('^', ' != ')
    return bool(eval(text, {}, {name: bool(value) for name, value in values.items()}))


def prime_cover(expression, names):
    """Sum of all prime implicants, which evaluates X inputs exactly in four-state simulation."""
    if expression.strip() in ('0', '1'):
        return "1'b" + expression.strip()
    count = len(names)
    onset = set()
    for bits in itertools.product((0, 1), repeat=count):
        if evaluate(expression, dict(zip(names, bits))):
            onset.add(bits)
    if not onset:
        return "1'b0"
    if len(onset) == 2 ** count:
        return "1'b1"

    implicants = []
    for cube in itertools.product((0, 1, None), repeat=count):
        free = [i for i, value in enumerate(cube) if value is None]
        covered = True
        for fill in itertools.product((0, 1), repeat=len(free)):
            point = list(cube)
            for index, value in zip(free, fill):
                point[index] = value
            if tuple(point) not in onset:
                covered = False
                break
        if covered:
            implicants.append(cube)

    def contains(outer, inner):
        return all(a is None or a == b for a, b in zip(outer, inner))

    primes = [cube for cube in implicants
              if not any(other != cube and contains(other, cube) for other in implicants)]
    terms = []
    for cube in primes:
        literals = [name if value else '~' + name for name, value in zip(names, cube) if value is not None]
        terms.append('(' + ' & '.join(literals) + ')')
    return ' | '.join(terms)


def verilog_expression(expression):
    text = expression.replace('!', '~').replace('*', '&').replace('+', '|')
    return re.sub(r"([A-Za-z_]\w*)'", r'~\1', text)


def combinational(cell, function):
    names = [name for name in cell.inputs() if name in variables(function)]
    return prime_cover(function, names) if len(names) <= 8 else verilog_expression(function)


def storage_model(cell, storage, delay):
    lines = []
    state, state_n = storage['outputs'][0], storage['outputs'][1]
    lines.append('    reg %s;' % state)
    lines.append('    wire %s = ~%s;' % (state_n, state))
    clear = verilog_expression(storage['clear']) if 'clear' in storage else None
    preset = verilog_expression(storage['preset']) if 'preset' in storage else None
    after = '#(%s) ' % delay if delay else ''

    if storage['kind'] == 'ff':
        clock = storage['clocked_on']
        data = combinational(cell, storage['next_state'])
        events = ['posedge %s' % clock]
        asyncs = []
        for expression in (clear, preset):
            if expression:
                pin = variables(expression)[0]
                edge = 'negedge' if expression.strip().startswith('~') else 'posedge'
                events.append('%s %s' % (edge, pin))
                asyncs.append(expression)
        lines.append('    always @(%s)' % ' or '.join(events))
        branches = []
        if clear and preset:
            both = storage.get('clear_preset_var1', 'L')
            value = {'L': "1'b0", 'H': "1'b1"}.get(both, "1'bx")
            branches.append(('(%s) & (%s)' % (clear, preset), value))
        if clear:
            branches.append((clear, "1'b0"))
        if preset:
            branches.append((preset, "1'b1"))
        keyword = 'if'
        for condition, value in branches:
            lines.append('        %s (%s) %s <= %s%s;' % (keyword, condition, state, after, value))
            keyword = 'else if'
        if asyncs:
            # Treat an unknown reset pin as unknown unless the state already
            # agrees with it, rather than letting it pass as inactive.
            inactive = ' & '.join('((%s) === 1\'b0)' % expression for expression in asyncs)
            lines.append('        else if (%s) %s <= %s%s;' % (inactive, state, after, data))
            lines.append("        else %s <= %s%s;" % (state, after, unknown_unless(state, clear, preset)))
        else:
            lines.append('        %s <= %s%s;' % (state, after, data))
    else:
        enable = verilog_expression(storage['enable'])
        data = combinational(cell, storage['data_in'])
        lines.append('    always @*')
        keyword = 'if'
        for condition, value in ((clear, "1'b0"), (preset, "1'b1")):
            if condition:
                lines.append('        %s (%s) %s = %s;' % (keyword, condition, state, value))
                keyword = 'else if'
        lines.append('        %s (%s) %s = %s;' % (keyword, enable, state, data))
    return lines


def unknown_unless(state, clear, preset):
    if clear and not preset:
        return "(%s === 1'b0) ? 1'b0 : 1'bx" % state
    if preset and not clear:
        return "(%s === 1'b1) ? 1'b1 : 1'bx" % state
    return "1'bx"


def clock_gate_model(cell):
    # Build the gate from its enable latch, transparent while CLK is low
    lines = []
    inputs = cell.inputs()
    clock = next(pin for pin in inputs if cell.pins[pin].get('clock_gate_clock_pin') == 'true')
    enables = [pin for pin in inputs if pin != clock]
    output = cell.outputs()[0]
    lines.append('    reg enabled;')
    lines.append('    always @*')
    lines.append('        if (!%s) enabled = %s;' % (clock, ' | '.join(enables)))
    lines.append('    assign %s = %s & enabled;' % (output, clock))
    return lines


def module(cell, delay):
    ports = [pin for pin, attrs in cell.pins.items() if attrs.get('direction') in ('input', 'output', 'inout')]
    lines = ['module %s (%s);' % (cell.name, ', '.join(ports))]
    for pin in ports:
        lines.append('    %s %s;' % (cell.pins[pin]['direction'], pin))

    if cell.clock_gate:
        lines += clock_gate_model(cell)
    else:
        for storage in cell.sequential:
            lines += storage_model(cell, storage, delay)
        for pin in cell.outputs():
            attrs = cell.pins[pin]
            function = attrs.get('function')
            if function is None:
                lines.append("    assign %s = 1'bx;" % pin)
                continue
            if any(name in storage['outputs'] for storage in cell.sequential for name in variables(function)):
                value = verilog_expression(function)
            else:
                value = combinational(cell, function)
            if 'three_state' in attrs:
                lines.append("    assign %s = (%s) ? 1'bz : (%s);" % (pin, verilog_expression(attrs['three_state']), value))
            else:
                lines.append('    assign %s = %s;' % (pin, value))
    lines.append('endmodule')
    return '\n'.join(lines)


def write_models(cells, path, delay):
    with open(path, 'w') as handle:
        handle.write('`timescale 1ns/1ps\n\n')
        for name in sorted(cells):
            handle.write(module(cells[name], delay) + '\n\n')


def main():
    parser = argparse.ArgumentParser(description='Write Verilog models of the cells of a Liberty file')
    parser.add_argument('liberty')
    parser.add_argument('output')
    parser.add_argument('--delay', default='', help='clock-to-output delay of storage cells, in ns')
    args = parser.parse_args()

    cells = read(args.liberty)
    write_models(cells, args.output, args.delay)
    print('liberty: %d cell models written to %s' % (len(cells), args.output))


if __name__ == '__main__':
    sys.exit(main())
