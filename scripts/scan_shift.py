#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import re
import subprocess
import sys
import time

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
CHAIN_LINE = re.compile(r'^chain\s+(\d+)\s+(\w+)\s+(\d+)\s+flops,\s+(\S+)\s+to\s+(\S+)')


def read_chains(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            match = CHAIN_LINE.match(line)
            if match:
                chains[int(match.group(1))] = (match.group(2), int(match.group(3)))
    return chains


def count_scan_flops(netlist, cells):
    """Scan flops of the netlist, and the spares among them.

    A scan flop whose clock pin is tied to a constant is a spare cell that
    waits for a metal-only change, and belongs to no chain.
    """
    scan_masters = {name for name, cell in cells.items() if 'SCD' in cell.pins and cell.sequential}
    with open(netlist) as handle:
        text = handle.read()
    instances = re.findall(r'^\s*(\S+)\s+(\S+)\s*\((.*?)\);', text, re.M | re.S)
    tied = set()
    for master, _, body in instances:
        if master.startswith('sg13g2_tie'):
            tied.update(net.strip() for net in re.findall(r'\.L_(?:LO|HI)\(([^()]*)\)', body))
    count = 0
    spares = 0
    for master, _, body in instances:
        if master not in scan_masters:
            continue
        clock = re.search(r'\.CLK\(([^()]*)\)', body)
        if clock is None:
            raise ValueError('scan flop without a clock pin in %s' % netlist)
        if clock.group(1).strip() in tied:
            spares += 1
        else:
            count += 1
    return count, spares


def run(command, log, limit):
    print('scan_shift: ' + ' '.join(command[:3]) + ' ...', flush=True)
    with open(log, 'w') as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=limit)
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.readlines()[-20:]
        raise RuntimeError('%s failed (see %s):\n%s' % (command[0], log, ''.join(tail)))


def explain(observed, stimulus, length):
    """Which scan_in, delay and polarity the observed output follows, if any."""
    cycles = len(observed)
    for delay in range(1, cycles - 16):
        for source in range(stimulus.shape[1]):
            tail = observed[delay:]
            shifted = stimulus[:cycles - delay, source]
            if numpy.array_equal(tail, shifted):
                return 'follows scan_in[%d] after %d shifts' % (source, delay)
            if numpy.array_equal(tail, 1 - shifted):
                return 'follows scan_in[%d] inverted after %d shifts' % (source, delay)
    if observed[length:].min() == observed[length:].max():
        return 'stays at %d' % observed[length]
    return 'follows no scan input'


def main():
    parser = argparse.ArgumentParser(description='Flush a distinct pattern through every scan chain')
    parser.add_argument('netlist')
    parser.add_argument('--chains', required=True, help="the flow's scan chain report")
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--sram-models', nargs='+', required=True)
    parser.add_argument('--workdir', required=True)
    parser.add_argument('--jobs', type=int, default=4)
    args = parser.parse_args()

    os.makedirs(args.workdir, exist_ok=True)
    started = time.time()

    # Read the chains and hold them to the netlist's scan flops
    chains = read_chains(args.chains)
    if not chains or sorted(chains) != list(range(len(chains))):
        print('scan_shift: FAIL, no usable chain list in %s' % args.chains)
        return 1
    cells = liberty.read(args.liberty)
    flops, spares = count_scan_flops(args.netlist, cells)
    total = sum(length for _, length in chains.values())
    print('scan_shift: %d chains, %d flops listed, %d scan flops in %s, and %d spare flops with a tied clock'
          % (len(chains), total, flops, args.netlist, spares))
    if total != flops:
        print('scan_shift: FAIL, the chains hold %d flops and the netlist %d' % (total, flops))
        return 1

    # Write cell models and the stimulus
    models = os.path.join(args.workdir, 'cells.v')
    liberty.write_models(cells, models, '')
    longest = max(length for _, length in chains.values())
    cycles = 2 * longest + 128
    generator = numpy.random.default_rng(2024)
    stimulus = generator.integers(0, 2, size=(cycles, 9), dtype=numpy.int64)
    stimulus_file = os.path.join(args.workdir, 'stimulus.hex')
    with open(stimulus_file, 'w') as handle:
        for row in stimulus:
            handle.write('%03x\n' % sum(int(bit) << index for index, bit in enumerate(row)))

    # Build and run the simulation
    objects = os.path.join(args.workdir, 'obj')
    binary = 'scan_shift_sim'
    run(['verilator', '--binary', '--timing', '-Wno-fatal', '-Wno-lint', '-Wno-style', '+define+FUNCTIONAL',
         '--top-module', 'scan_shift_tb', '--threads', '1', '-j', str(args.jobs), '-Mdir', objects,
         '-o', binary, models] + args.sram_models + [args.netlist, os.path.join(SCRIPTS, 'scan_shift_tb.sv')],
        os.path.join(args.workdir, 'build.log'), 1800)
    print('scan_shift: built in %.0f s' % (time.time() - started), flush=True)
    response_file = os.path.join(args.workdir, 'response.hex')
    if os.path.exists(response_file):
        os.remove(response_file)
    run([os.path.join(objects, binary), '+stimulus=' + stimulus_file, '+response=' + response_file,
         '+cycles=%d' % cycles], os.path.join(args.workdir, 'sim.log'), 600)

    with open(response_file) as handle:
        words = [line.strip() for line in handle if line.strip()]
    if len(words) != cycles:
        print('scan_shift: FAIL, %d of %d responses recorded' % (len(words), cycles))
        return 1
    if any(re.search(r'[^0-9a-fA-F]', word) for word in words):
        print('scan_shift: FAIL, unknown values at scan_out')
        return 1
    response = numpy.array([[(int(word, 16) >> index) & 1 for index in range(9)] for word in words])

    # Compare each output with its own input, delayed by the chain length
    misses = 0
    for chain, (clock, length) in sorted(chains.items()):
        observed = response[:, chain]
        expected = stimulus[:cycles - length, chain]
        wrong = numpy.nonzero(observed[length:] != expected)[0]
        if len(wrong) == 0:
            print('scan_shift: chain %d (%s) shifts %d bits through %d flops' % (chain, clock, cycles - length, length))
            continue
        misses += 1
        print('scan_shift: chain %d (%s) miss, %d of %d bits differ from the first at shift %d, output %s'
              % (chain, clock, len(wrong), cycles - length, wrong[0] + length, explain(observed, stimulus, length)))

    print('scan_shift: %d shift cycles, %.0f s in all' % (cycles, time.time() - started))
    if misses:
        print('scan_shift: FAIL, %d of %d chains broken or misordered' % (misses, len(chains)))
        return 1
    print('scan_shift: PASS, %d chains of %d flops' % (len(chains), total))
    return 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except (OSError, RuntimeError, subprocess.SubprocessError) as error:
        print('scan_shift: FAIL, cannot run: %s' % error)
        sys.exit(1)
