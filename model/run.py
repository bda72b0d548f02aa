#!/usr/bin/env python3
# Model checks and case generation

import argparse
import sys
import time
from pathlib import Path

# Keep byte code out of the source tree
sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))

import cases
import checks
import guards
import tables
from mctx_model import B1, STEPPINGS

USAGE = "usage: run.py check | cases [--stepping a|b|b1] [--out DIR] | tables"


def run_check(name, function, must_pass):
    start = time.time()
    try:
        message = function()
        passed = True
    except checks.Failure as failure:
        message = str(failure)
        passed = False
    except Exception as error:
        # A check that cannot run is a failure, also where a failure is expected
        print(f"FAIL  {name}: could not run: {type(error).__name__}: {error}", flush=True)
        return False
    seconds = time.time() - start
    if must_pass:
        verdict = "PASS" if passed else "FAIL"
    else:
        verdict = "PASS" if not passed else "FAIL"
        message = ("expected failure seen: " if not passed else "bad input was not caught: ") + message
    print(f"{verdict}  {name}: {message} ({seconds:.1f} s)", flush=True)
    return verdict == "PASS"


def check():
    results = []
    for name, function, must_pass in checks.CHECKS + guards.CHECKS:
        results.append(run_check(name, function, must_pass))
    failed = results.count(False)
    print(f"{len(results) - failed} of {len(results)} checks passed", flush=True)
    return 1 if failed else 0


def generate_cases(options=()):
    parser = argparse.ArgumentParser(prog="run.py cases")
    parser.add_argument("--stepping", choices=STEPPINGS, default="a")
    parser.add_argument("--out", type=Path)
    args = parser.parse_args(options)

    # Keep the B1 cases away from those of A and B, which differ in bursts
    root = (args.out or cases.CASES).resolve()
    if args.stepping == B1 and root == cases.CASES.resolve():
        print("FAIL  the B1 cases need a folder other than tests/cases (--out DIR)", flush=True)
        return 1
    runs = cases.RUNS_B1 if args.stepping == B1 else cases.RUNS
    shown = root.relative_to(cases.ROOT) if root.is_relative_to(cases.ROOT) else root
    print(f"writing {shown} for stepping {args.stepping}", flush=True)
    try:
        cases.write_all(lambda line: print(line, flush=True), args.stepping, root)
    except cases.CaseError as error:
        print(f"FAIL  stimulus refused: {error}", flush=True)
        return 1
    problems = guards.validate_files(runs, root)
    for problem in problems:
        print(f"FAIL  {problem}", flush=True)
    if problems:
        return 1
    print("case files have the agreed format", flush=True)
    return 0


def generate_tables():
    tables.write_package(cases.ROOT / "rtl" / "mctx_tables_pkg.sv")
    figures = tables.prototype_figures(tables.H)
    print("wrote rtl/mctx_tables_pkg.sv")
    print(f"prototype: stopband {figures['stopband_db']:.1f} dB, peak {figures['peak']}, "
          f"phase sums {figures['phase_sum_min']:.5f} to {figures['phase_sum_max']:.5f}")
    return 0


def main(argv):
    commands = {"check": check, "cases": generate_cases, "tables": generate_tables}
    if len(argv) < 2 or argv[1] not in commands or (len(argv) > 2 and argv[1] != "cases"):
        print(USAGE, file=sys.stderr)
        return 2
    if argv[1] == "cases":
        return generate_cases(argv[2:])
    return commands[argv[1]]()


if __name__ == "__main__":
    sys.exit(main(sys.argv))
