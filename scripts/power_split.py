#!/usr/bin/env python3
# Power split by clock tree role

import argparse
import collections
import math
import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty
from netlist import Netlist

HEADER = ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']
TOLERANCE_MW = 0.01

LEAF, TRUNK, BRANCH, GATE, FLOP, SRAM, LOGIC = range(1, 8)
GROUPS = collections.OrderedDict([
    (LEAF, 'clock leaf drivers'),
    (TRUNK, 'clock trunk and level buffers'),
    (BRANCH, 'SRAM clock branches and loads'),
    (GATE, 'clock gates'),
    (FLOP, 'flip-flops'),
    (SRAM, 'SRAMs'),
    (LOGIC, 'other logic, tie and fill'),
])
TREE_GROUPS = (LEAF, TRUNK, BRANCH, GATE)

# Earlier prefixes win, so the longer clkbuf_ names come first
PREFIXES = [
    ('clkbuf_leaf_*', 'clkbuf_leaf_'),
    ('clkbuf_regs_*', 'clkbuf_regs_'),
    ('clkbuf_*', 'clkbuf_'),
    ('delaybuf_*', 'delaybuf_'),
    ('clksplit*', 'clksplit'),
    ('sram_clkbuf_*', 'sram_clkbuf_'),
    ('sram_clkdrv_*', 'sram_clkdrv_'),
    ('sram_clktrim_*', 'sram_clktrim_'),
    ('clkload*', 'clkload'),
    ('other', ''),
]


class Failure(Exception):
    pass


def number(field):
    try:
        value = float(field)
    except ValueError:
        return None
    return value if math.isfinite(value) else None


def read_power(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip('\n').split('\t')
        if header != HEADER:
            raise Failure('%s line 1: header %s, expected %s' % (path, ' '.join(header), ' '.join(HEADER)))
        for line_number, line in enumerate(handle, start=2):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != len(HEADER):
                raise Failure('%s line %d: %d columns, expected %d' % (path, line_number, len(fields), len(HEADER)))
            values = [number(field) for field in fields[2:]]
            if None in values:
                raise Failure('%s line %d: power is not a finite number: %s'
                              % (path, line_number, ' '.join(fields[2:])))
            if fields[0] in rows:
                raise Failure('%s line %d: instance %s is listed twice' % (path, line_number, fields[0]))
            rows[fields[0]] = (fields[1], values)
    if not rows:
        raise Failure('%s holds no instance rows' % path)
    return rows


def repeater(cell):
    """Single-input cells whose output follows or inverts the input: buffers, inverters, delay cells."""
    if cell.sequential or cell.clock_gate or len(cell.inputs()) != 1 or len(cell.outputs()) != 1:
        return False
    source = cell.inputs()[0]
    function = cell.pins[cell.outputs()[0]].get('function')
    if not function or set(liberty.variables(function)) != {source}:
        return False
    return liberty.evaluate(function, {source: 0}) != liberty.evaluate(function, {source: 1})


def clock_inputs(cell):
    if cell.clock_gate:
        return {pin for pin in cell.inputs() if cell.pins[pin].get('clock_gate_clock_pin') == 'true'}
    return set(cell.inputs()) if repeater(cell) else set()


def register_clock_pins(cell):
    pins = set()
    if not cell.clock_gate:
        for storage in cell.sequential:
            pins.update(liberty.variables(storage.get('clocked_on') or storage.get('enable', '')))
    return pins


class ClockTree:
    def __init__(self, netlist, cells, macros, ports):
        self.netlist = netlist
        self.port_of = {}
        self.children = collections.defaultdict(set)
        self.registers = collections.defaultdict(set)
        self.srams = collections.defaultdict(set)
        self.other_loads = []
        passes = {master: clock_inputs(cell) for master, cell in cells.items()}
        clocks = {master: register_clock_pins(cell) for master, cell in cells.items()}
        sram_clocks = {master: {pin for pin, attrs in macro.pins.items() if attrs.get('clock') == 'true'}
                       for master, macro in macros.items()}

        for port in ports:
            start = netlist.ports.get(port)
            if start is None or start['direction'] != 'input':
                raise Failure('no register clock pin can be traced from %s because the netlist has no such input port'
                              % port)
            pending = [(bit, ('port', port)) for bit in start['bits']]
            seen = set()
            while pending:
                bit, driver = pending.pop()
                if bit in seen or bit in ('0', '1', 'x', 'z'):
                    continue
                seen.add(bit)
                for instance, pin, _ in netlist.loads.get(bit, []):
                    master = netlist.cell_type(instance)
                    if pin in passes.get(master, ()):
                        self.children[driver].add(instance)
                        if instance not in self.port_of:
                            self.port_of[instance] = port
                            for output in cells[master].outputs():
                                pending += [(out, ('cell', instance)) for out in netlist.pin_bits(instance, output)]
                    elif pin in clocks.get(master, ()):
                        self.registers[driver].add(instance)
                    elif pin in sram_clocks.get(master, ()):
                        self.srams[driver].add(instance)
                    else:
                        self.other_loads.append((port, instance, pin, master))

            traced = [driver for driver in self.registers
                      if driver == ('port', port) or self.port_of.get(driver[1]) == port]
            if not traced:
                raise Failure('no register clock pin can be traced from %s' % port)

    def clocked(self):
        return set().union(*self.registers.values())

    def clocked_srams(self):
        return set().union(*self.srams.values())

    def groups(self, cells):
        """Leaf drivers clock registers directly, trunk cells reach registers further down, the rest
        feed only SRAM clock pins or nothing at all."""
        reaches = {}

        # Mark a node before its children, so that a loop of buffers ends
        def reaches_registers(node):
            if node not in reaches:
                reaches[node] = False
                reaches[node] = bool(self.registers.get(node)) or any(
                    reaches_registers(('cell', child)) for child in self.children.get(node, ()))
            return reaches[node]

        group = {}
        for instance in self.port_of:
            node = ('cell', instance)
            if cells[self.netlist.cell_type(instance)].clock_gate:
                group[instance] = GATE
            elif self.registers.get(node):
                group[instance] = LEAF
            elif reaches_registers(node):
                group[instance] = TRUNK
            else:
                group[instance] = BRANCH
        return group


def prefix_of(instance):
    return next(label for label, prefix in PREFIXES if instance.startswith(prefix))


def mw(watts):
    return watts * 1e3


class Split:
    def __init__(self, power, cells, macros, tree_group, clocked):
        self.groups = {key: [0, 0.0] for key in GROUPS}
        self.masters = collections.defaultdict(lambda: [0, 0.0])
        self.srams = []
        self.prefixes = collections.OrderedDict((label, [0, 0.0, collections.Counter()]) for label, _ in PREFIXES)
        self.unclocked = []

        for instance, (master, values) in sorted(power.items()):
            watts = values[3]
            cell = cells.get(master)
            if instance in tree_group:
                key = tree_group[instance]
                entry = self.prefixes[prefix_of(instance)]
                entry[0] += 1
                entry[1] += watts
                entry[2][key] += 1
            elif master in macros:
                key = SRAM
                self.srams.append((instance, master, watts))
            elif cell is not None and cell.sequential and not cell.clock_gate:
                key = FLOP
                if instance not in clocked:
                    self.unclocked.append((instance, watts))
            else:
                key = LOGIC
            self.groups[key][0] += 1
            self.groups[key][1] += watts
            self.masters[(key, master)][0] += 1
            self.masters[(key, master)][1] += watts

        self.count = sum(count for count, _ in self.groups.values())
        self.watts = sum(watts for _, watts in self.groups.values())

    def report(self, title, other_loads, file_watts):
        lines = [title, '']

        # Group table
        lines.append('%-40s %10s %11s %7s' % ('Group', 'Instances', 'Power (mW)', 'Share'))
        scale = 100.0 / self.watts if self.watts else 0.0
        for key, name in GROUPS.items():
            count, watts = self.groups[key]
            lines.append('%-40s %10d %11.3f %6.1f%%' % ('%d %s' % (key, name), count, mw(watts), watts * scale))
        lines.append('%-40s %10d %11.3f %6.1f%%' % ('Total', self.count, mw(self.watts), self.watts * scale))
        lines.append('')

        # SRAM table
        lines.append('%-40s %-32s %11s' % ('SRAM instance', 'Master', 'Power (mW)'))
        for instance, master, watts in self.srams:
            lines.append('%-40s %-32s %11.3f' % (instance, master, mw(watts)))
        lines.append('%-40s %-32s %11.3f' % ('Total', '', mw(sum(watts for _, _, watts in self.srams))))
        lines.append('')

        # Clock tree cells by name
        lines.append('%-24s %10s %11s' % ('Clock tree by name', 'Instances', 'Power (mW)')
                     + ''.join('%9s' % ('Group %d' % key) for key in TREE_GROUPS))
        for label, (count, watts, spread) in self.prefixes.items():
            lines.append('%-24s %10d %11.3f' % (label, count, mw(watts))
                         + ''.join('%9d' % spread[key] for key in TREE_GROUPS))
        lines.append('')

        # Cell masters of each group
        lines.append('%-5s %-34s %10s %11s' % ('Group', 'Cell master', 'Instances', 'Power (mW)'))
        for key in GROUPS:
            rows = [(master, entry) for (group, master), entry in self.masters.items() if group == key]
            for master, (count, watts) in sorted(rows, key=lambda row: (-row[1][1], row[0])):
                lines.append('%-5d %-34s %10d %11.3f' % (key, master, count, mw(watts)))
        lines.append('')

        if self.unclocked:
            lines.append('Flip-flops not clocked from the clock ports: %d with %.3f mW, first %s'
                         % (len(self.unclocked), mw(sum(watts for _, watts in self.unclocked)),
                            self.unclocked[0][0]))
        for port, instance, pin, master in sorted(other_loads):
            lines.append('The %s tree also reaches %s/%s (%s), which is not a tree cell'
                         % (port, instance, pin, master))
        lines.append('Total of the power file: %.3f mW in %d rows' % (mw(file_watts), self.count))
        return lines

    def table(self):
        rows = [['section', 'name', 'detail', 'instances', 'power_mw']]
        for key, name in GROUPS.items():
            rows.append(['group', str(key), name, str(self.groups[key][0]), '%.4f' % mw(self.groups[key][1])])
        for instance, master, watts in self.srams:
            rows.append(['sram', instance, master, '1', '%.4f' % mw(watts)])
        for label, (count, watts, spread) in self.prefixes.items():
            detail = ' '.join('%d:%d' % (key, spread[key]) for key in TREE_GROUPS if spread[key])
            rows.append(['prefix', label, detail, str(count), '%.4f' % mw(watts)])
        for (key, master), (count, watts) in sorted(self.masters.items()):
            rows.append(['master', str(key), master, str(count), '%.4f' % mw(watts)])
        rows.append(['unclocked', str(FLOP), 'flip-flops', str(len(self.unclocked)),
                     '%.4f' % mw(sum(watts for _, watts in self.unclocked))])
        rows.append(['total', '', '', str(self.count), '%.4f' % mw(self.watts)])
        return rows


def main():
    parser = argparse.ArgumentParser(description='Split the power of one stepping by clock tree role')
    parser.add_argument('netlist', help='final gate-level netlist')
    parser.add_argument('power', help='per-instance power from the sign-off (instances.tsv)')
    parser.add_argument('--liberty', nargs='+', required=True, help='standard cell Liberty')
    parser.add_argument('--macro-liberty', nargs='+', required=True, help='SRAM Liberty')
    parser.add_argument('--clocks', nargs='+', default=['clk', 'pclk'], help='clock input ports')
    parser.add_argument('--workdir', required=True)
    parser.add_argument('--out', required=True, help='text report')
    parser.add_argument('--tsv', help='the same split as TSV')
    parser.add_argument('--title', help='first line of the report')
    args = parser.parse_args()

    # Remove old reports so that a failed run leaves none behind
    for path in (args.out, args.tsv):
        if path and os.path.exists(path):
            os.remove(path)

    for path in [args.netlist, args.power] + args.liberty + args.macro_liberty:
        if not os.path.isfile(path):
            raise Failure('%s is missing' % path)

    # Read the cells, the power rows and the netlist
    cells = {}
    for path in args.liberty:
        cells.update(liberty.read(path))
    macros = {}
    for path in args.macro_liberty:
        macros.update(liberty.read(path))
    print('power_split: reading %s' % args.power, flush=True)
    power = read_power(args.power)
    print('power_split: %d instance rows' % len(power), flush=True)
    # Catch the KeyError of the netlist reader, which yosys leaves a cell of an
    # unknown master without pin directions.
    try:
        netlist = Netlist(args.netlist, args.liberty + args.macro_liberty, args.workdir)
    except KeyError:
        raise Failure('%s has a cell of a master that no Liberty file defines' % args.netlist)
    unknown = sorted((instance, netlist.cell_type(instance)) for instance in netlist.cells
                     if netlist.cell_type(instance) not in cells and netlist.cell_type(instance) not in macros)
    if unknown:
        raise Failure('%s has a cell of a master that no Liberty file defines: %s (%s)'
                      % (args.netlist, unknown[0][0], unknown[0][1]))

    # Match the instances of both files
    # Fill and decap cells have no signal pins and are left out of the netlist.
    extra = []
    physical = 0
    for instance, (master, _) in sorted(power.items()):
        if instance in netlist.cells:
            if netlist.cell_type(instance) != master:
                raise Failure('%s is %s in the power file and %s in the netlist'
                              % (instance, master, netlist.cell_type(instance)))
        elif master in cells and not cells[master].inputs() and not cells[master].outputs():
            physical += 1
        else:
            extra.append(instance)
    if extra:
        raise Failure('power rows without a netlist instance: %d (first %s)' % (len(extra), extra[0]))
    missing = sorted(set(netlist.cells) - set(power))
    if missing:
        raise Failure('netlist instances without a power row: %d (first %s)' % (len(missing), missing[0]))
    print('power_split: every netlist instance has a power row, and %d physical-only rows' % physical, flush=True)

    # Trace the clock network
    tree = ClockTree(netlist, cells, macros, args.clocks)
    clocked_srams = tree.clocked_srams()
    unclocked_srams = sorted(instance for instance in netlist.cells
                             if netlist.cell_type(instance) in macros and instance not in clocked_srams)
    if unclocked_srams:
        raise Failure('the clock pin of SRAM %s cannot be traced from %s'
                      % (unclocked_srams[0], ' or '.join(args.clocks)))
    tree_group = tree.groups(cells)
    print('power_split: %d clock tree cells from %s, clocking %d registers and %d SRAMs'
          % (len(tree_group), ' and '.join(args.clocks), len(tree.clocked()), len(clocked_srams)), flush=True)

    # Compare the groups with the file total
    # The file has no total row, so its total is taken from the internal,
    # switching and leakage columns, while the groups add up total_w.
    split = Split(power, cells, macros, tree_group, tree.clocked())
    file_watts = sum(sum(values[:3]) for _, values in power.values())
    if abs(mw(split.watts - file_watts)) > TOLERANCE_MW:
        raise Failure('the groups add to %.3f mW and the power file to %.3f mW'
                      % (mw(split.watts), mw(file_watts)))

    title = args.title or 'Power split of %s' % args.netlist
    text = '\n'.join(split.report(title, tree.other_loads, file_watts)) + '\n'
    sys.stdout.write(text)
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, 'w') as handle:
        handle.write(text)
    if args.tsv:
        os.makedirs(os.path.dirname(os.path.abspath(args.tsv)), exist_ok=True)
        with open(args.tsv, 'w') as handle:
            handle.writelines('\t'.join(row) + '\n' for row in split.table())
    print('power_split: PASS, %d instances in %d groups with %.3f mW, report %s'
          % (split.count, len(GROUPS), mw(split.watts), args.out))
    return 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except Failure as error:
        print('power_split: FAIL, %s' % error)
        sys.exit(1)
    except (OSError, RuntimeError, subprocess.SubprocessError) as error:
        print('power_split: FAIL, cannot run: %s' % error)
        sys.exit(1)
