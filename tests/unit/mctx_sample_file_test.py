#!/usr/bin/env python3
"""Carrier sample file unit test: random writes, both banks read back, reset to zero."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "rtl_front" / "mctx_sample_file"
CELLS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_stdcell" / "verilog"


def build_and_run(out, seed, unit_source):
    sources = [ROOT / "rtl" / "mctx_clock_gate.sv", unit_source,
               ROOT / "tests" / "unit" / "mctx_sample_file_tb.sv",
               CELLS / "sg13g2_stdcell.v", CELLS / "sg13g2_udp.v"]
    command = [
        "verilator", "--binary", "--timing", "--assert", "-j", "2",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps",
        "--x-assign", "unique", "--x-initial", "unique",
        "--top-module", "mctx_sample_file_tb", "--Mdir", str(out / "obj"), "-o", "sim",
    ] + [str(path) for path in sources]
    print("build:", " ".join(command[:4]), "...")
    build = subprocess.run(command, capture_output=True, text=True)
    if build.returncode != 0:
        print(build.stderr)
        return False
    run = [str(out / "obj" / "sim"), "+verilator+rand+reset+2", f"+verilator+seed+{seed}"]
    print("run:", " ".join(run))
    result = subprocess.run(run, capture_output=True, text=True, timeout=600)
    print(result.stdout, end="")
    print(result.stderr, end="", file=sys.stderr)
    counts = re.findall(r"^(\d+) passed, (\d+) failed$", result.stdout, re.M)
    if result.returncode != 0 or not counts:
        print("simulation did not finish")
        return False
    passed, failed = (int(value) for value in counts[-1])
    return failed == 0 and passed > 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--source", type=Path, default=ROOT / "rtl" / "mctx_sample_file.sv",
                        help="sample file source to test, for trying a changed copy")
    args = parser.parse_args()

    out = BUILD / f"seed{args.seed}"
    out.mkdir(parents=True, exist_ok=True)
    ok = build_and_run(out, args.seed, args.source.resolve())
    print("mctx_sample_file:", "PASS" if ok else "FAIL")
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
