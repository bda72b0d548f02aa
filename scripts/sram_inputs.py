#!/usr/bin/env python3
# SRAM input sources

import argparse
import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty
from netlist import Netlist


def reset_pins(netlist, cells, name):
    """Asynchronous clear or preset pins of a storage cell that are not tied inactive."""
    cell = cells[netlist.cell_type(name)]
    live = []
    for pin in sorted(cell.async_pins()):
        bits = netlist.pin_bits(name, pin)
        if not bits:
            continue
        value = constant_value(netlist, cells, bits[0])
        if value is None:
            live.append((pin, netlist.net_name(bits[0])))
            continue
        active = any(liberty.evaluate(storage[key], {pin: value})
                     for storage in cell.sequential for key in ('clear', 'preset')
                     if key in storage and liberty.variables(storage[key]) == [pin])
        if active:
            live.append((pin, 'held active by %s' % netlist.net_name(bits[0])))
    return live


def constant_value(netlist, cells, bit):
    if bit in ('0', '1'):
        return int(bit)
    driver = netlist.driver.get(bit)
    if driver and driver[0] == 'cell':
        cell = cells.get(netlist.cell_type(driver[1]))
        if cell is not None:
            return cell.constant_output()
    return None


def trace(netlist, cells, start):
    """Storage cells, ports and macros that reach a bit through combinational cells."""
    sources = set()
    seen = set()
    pending = [start]
    while pending:
        bit = pending.pop()
        if bit in seen:
            continue
        seen.add(bit)
        if bit in ('0', '1', 'x', 'z'):
            continue
        driver = netlist.driver.get(bit)
        if driver is None:
            sources.add(('undriven', netlist.net_name(bit)))
            continue
        if driver[0] == 'port':
            sources.add(('port', driver[1]))
            continue
        name = driver[1]
        cell = cells.get(netlist.cell_type(name))
        if cell is None:
            sources.add(('macro', name))
        elif cell.is_storage():
            sources.add(('storage', name))
        elif cell.constant_output() is None:
            for pin in cell.inputs():
                pending.extend(netlist.pin_bits(name, pin))
    return sources


def main():
    parser = argparse.ArgumentParser(description='Trace SRAM input pins back to their source registers')
    parser.add_argument('netlist')
    parser.add_argument('--liberty', nargs='+', required=True, help='standard cell Liberty')
    parser.add_argument('--macro-liberty', nargs='+', required=True, help='SRAM Liberty')
    parser.add_argument('--workdir', required=True)
    args = parser.parse_args()

    cells = {}
    for path in args.liberty:
        cells.update(liberty.read(path))
    macros = {}
    for path in args.macro_liberty:
        macros.update(liberty.read(path))

    netlist = Netlist(args.netlist, args.liberty + args.macro_liberty, args.workdir)
    instances = sorted(name for name in netlist.cells if netlist.cell_type(name) in macros)
    if not instances:
        print('sram_inputs: FAIL, no SRAM macro in %s' % args.netlist)
        return 1

    misses = []
    for instance in instances:
        macro = macros[netlist.cell_type(instance)]
        traced = 0
        registers = set()
        for pin, attrs in sorted(macro.pins.items()):
            if attrs.get('direction') != 'input' or attrs.get('clock') == 'true':
                continue
            for index, bit in enumerate(netlist.pin_bits(instance, pin)):
                label = '%s/%s[%d]' % (instance, pin, index)
                traced += 1
                for kind, source in sorted(trace(netlist, cells, bit)):
                    if kind != 'storage':
                        misses.append('%s is reached from %s %s' % (label, kind, source))
                        continue
                    registers.add(source)
                    storage = cells[netlist.cell_type(source)]
                    if any(item['kind'] == 'latch' for item in storage.sequential):
                        misses.append('%s is driven through latch %s' % (label, source))
                    for reset, net in reset_pins(netlist, cells, source):
                        misses.append('%s is driven by %s, whose %s is on %s' % (label, source, reset, net))
        print('sram_inputs: %s (%s), %d input bits from %d registers'
              % (instance, netlist.cell_type(instance), traced, len(registers)), flush=True)

    for miss in misses:
        print('  miss: ' + miss)
    if misses:
        print('sram_inputs: FAIL, %d SRAM input sources can change off a clock edge' % len(misses))
        return 1
    print('sram_inputs: PASS, every input of %d SRAMs comes from registers without asynchronous reset'
          % len(instances))
    return 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except (OSError, RuntimeError, subprocess.SubprocessError) as error:
        print('sram_inputs: FAIL, cannot run: %s' % error)
        sys.exit(1)
