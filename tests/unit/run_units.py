#!/usr/bin/env python3
"""Run every unit testbench and summarize."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
UNITS = [
    ["python3", "tests/unit/mctx_frame_seq_test.py"],
    ["python3", "tests/unit/mctx_burst_in_test.py"],
    ["python3", "tests/unit/mctx_modulator_test.py"],
    ["python3", "tests/unit/mctx_sample_file_test.py"],
    ["python3", "tests/unit/mctx_remap_test.py"],
    ["python3", "tests/unit/mctx_ifft_test.py"],
    ["python3", "tests/unit/mctx_pfb_test.py"],
    ["sh", "tests/unit/mctx_apb_regs_tb.sh"],
]


def main():
    passed = 0
    failed = []

    # Run each unit in turn
    for command in UNITS:
        name = Path(command[1]).stem
        print(f"[unit] {name}", flush=True)
        result = subprocess.run(command, cwd=ROOT)
        if result.returncode == 0:
            passed += 1
        else:
            failed.append(name)
            print(f"[unit] {name} FAILED (exit {result.returncode})", flush=True)

    print(f"{passed} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
