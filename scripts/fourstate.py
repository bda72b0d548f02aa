#!/usr/bin/env python3
# Four-state reset simulation

import argparse
import json
import os
import re
import subprocess
import sys
import threading
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(SCRIPTS)


def main():
    parser = argparse.ArgumentParser(description='Check that no control output is unknown after reset')
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument('--netlist')
    source.add_argument('--rtl', action='store_true', help="simulate the RTL named in the design file")
    parser.add_argument('--design', default='design.json', help='design file, from the project root')
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--sram-models', nargs='+', required=True)
    parser.add_argument('--workdir', required=True)
    parser.add_argument('--cycles', type=int, default=3000)
    parser.add_argument('--limit', type=int, default=900, help='time limit of the simulation, in seconds')
    parser.add_argument('--delay', default='0.05', help='clock-to-output delay of the cell models, in ns')
    args = parser.parse_args()

    os.makedirs(args.workdir, exist_ok=True)
    started = time.time()

    # Give storage cells a small delay
    # With zero-delay models, Icarus updates a flop behind a buffered clock
    # after its neighbours have already taken the new data.
    models = os.path.join(args.workdir, 'cells.v')
    liberty.write_models(liberty.read(args.liberty), models, args.delay)

    if args.rtl:
        with open(os.path.join(ROOT, args.design)) as handle:
            design = [os.path.join(ROOT, path) for path in json.load(handle)['files']]
        defines = []
        label = 'RTL of %s' % args.design
    else:
        design = [args.netlist]
        defines = ['-DNETLIST']
        label = args.netlist

    # Compile and run in Icarus
    binary = os.path.join(args.workdir, 'fourstate.vvp')
    command = ['iverilog', '-g2012', '-DFUNCTIONAL'] + defines + ['-s', 'fourstate_tb', '-o', binary, models] + \
        args.sram_models + design + [os.path.join(SCRIPTS, 'fourstate_tb.sv')]
    print('fourstate: compiling %s' % label, flush=True)
    with open(os.path.join(args.workdir, 'compile.log'), 'w') as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print('fourstate: FAIL, iverilog stopped (see %s/compile.log)' % args.workdir)
        return 1

    print('fourstate: simulating %d core cycles' % args.cycles, flush=True)
    process = subprocess.Popen(['vvp', '-n', binary, '+cycles=%d' % args.cycles, '+preset_coefficients'],
                               stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    watchdog = threading.Timer(args.limit, process.kill)
    watchdog.start()
    passed = False
    errors = 0
    with open(os.path.join(args.workdir, 'sim.log'), 'w') as log:
        for line in process.stdout:
            log.write(line)
            if line.startswith('fourstate_tb:'):
                print(line.rstrip(), flush=True)
            if line.strip() == 'fourstate_tb: PASS':
                passed = True
            if re.match(r'^(ERROR|FATAL|.*Assertion failed)', line):
                errors += 1
                if errors <= 10:
                    print('fourstate: ' + line.rstrip())
    process.wait()
    watchdog.cancel()

    print('fourstate: %.0f s' % (time.time() - started))
    if process.returncode != 0 or not passed or errors:
        print('fourstate: FAIL on %s%s' % (label, ', %d assertion errors' % errors if errors else ''))
        return 1
    print('fourstate: PASS on %s' % label)
    return 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except (OSError, RuntimeError, subprocess.SubprocessError) as error:
        print('fourstate: FAIL, cannot run: %s' % error)
        sys.exit(1)
