#!/usr/bin/env python3
"""Filter bank and output stage unit test: coefficient port, partial sums, completed sums and output timing, against the model."""

import argparse
import os
import random
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import tables  # noqa: E402
from mctx_model import COEF_WORDS, FilterBank, sat16  # noqa: E402

BUILD = ROOT / "build" / "rtl_back" / "mctx_pfb"
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELLS = KIT / "sg13g2_stdcell" / "verilog"
SRAM = KIT / "sg13g2_sram" / "verilog"
FRAMES = 30


def frame_points(rng, frame):
    """IFFT frame m as 64 (I, Q) points."""
    kind = frame % 6
    if kind == 2:
        return [(0, 0)] * 64
    if kind == 4:
        value = rng.choice([32767, -32768])
        return [(value, -value if value > -32768 else 32767)] * 64
    scale = 32768 if kind in (1, 5) else 2048
    return [(rng.randrange(-scale, scale), rng.randrange(-scale, scale)) for _ in range(64)]


def pack_word(points, p):
    value = 0
    for part in (points[63 - p][1], points[63 - p][0], points[p][1], points[p][0]):
        value = (value << 16) | (part & 0xFFFF)
    return value


def write_vectors(out, seed):
    rng = random.Random(seed)
    if seed % 2:
        coef = tables.coef_words()
        gain = 0x1000 + rng.randrange(-0x800, 0x800)
    else:
        coef = [rng.randrange(1 << 32) for _ in range(COEF_WORDS)]
        gain = rng.randrange(1 << 16)
    bank = FilterBank()
    bank.coef_words = list(coef)
    word_lines = []
    sum_lines = ["0" * 8] * 32
    for frame in range(FRAMES):
        points = frame_points(rng, frame)
        word_lines += [f"{pack_word(points, p):016x}" for p in range(32)]
        sums = bank.process(frame, [x[0] for x in points], [x[1] for x in points])
        sum_lines += [f"{(q & 0xFFFF) << 16 | (i & 0xFFFF):08x}" for i, q in sums]
    out_lines = []
    for line in sum_lines:
        value = int(line, 16)
        y_i = value & 0xFFFF
        y_q = value >> 16
        y_i -= (y_i & 0x8000) << 1
        y_q -= (y_q & 0x8000) << 1
        i = sat16((y_i * gain + 2048) >> 12)
        q = sat16((y_q * gain + 2048) >> 12)
        out_lines.append(f"{(q & 0xFFFF) << 16 | (i & 0xFFFF):08x}")
    (out / "coef.hex").write_text("\n".join(f"{word:08x}" for word in coef) + "\n")
    (out / "words.hex").write_text("\n".join(word_lines) + "\n")
    (out / "sums.hex").write_text("\n".join(sum_lines) + "\n")
    (out / "outputs.hex").write_text("\n".join(out_lines) + "\n")
    print(f"vectors: {FRAMES} IFFT frames, gain {gain:#06x}, "
          f"{'prototype' if seed % 2 else 'random'} coefficients in {out}")
    return gain


def build_and_run(out, seed, gain, unit_sources):
    sources = [ROOT / "rtl" / "mctx_tables_pkg.sv", ROOT / "rtl" / "mctx_sram_256x32.sv"] + unit_sources + [
               ROOT / "tests" / "unit" / "mctx_pfb_tb.sv",
               SRAM / "RM_IHPSG13_1P_256x32_c2_bm_bist.v", SRAM / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    command = [
        "verilator", "--binary", "--timing", "--assert", "-j", "2",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps",
        "+define+FUNCTIONAL", "--x-assign", "unique", "--x-initial", "unique",
        "--top-module", "mctx_pfb_tb", "--Mdir", str(out / "obj"), "-o", "sim",
    ] + [str(path) for path in sources]
    print("build: verilator --binary", out / "obj")
    build = subprocess.run(command, capture_output=True, text=True)
    if build.returncode != 0:
        print(build.stderr)
        return False
    run = [str(out / "obj" / "sim"), "+verilator+rand+reset+2", f"+verilator+seed+{seed}",
           f"+vectors={out}", f"+frames={FRAMES}", f"+gain={gain}"]
    print("run:", " ".join(run))
    result = subprocess.run(run, capture_output=True, text=True, timeout=900)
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
    parser.add_argument("--source", type=Path, action="append",
                        help="changed copy of a unit source to test in place of the one in rtl/")
    args = parser.parse_args()

    units = {name: ROOT / "rtl" / f"{name}.sv" for name in ("mctx_mac_lane", "mctx_pfb", "mctx_output")}
    for path in args.source or []:
        matched = [name for name in units if path.name.startswith(name.replace("mctx_", ""))
                   or path.name.startswith(name)]
        if len(matched) != 1:
            sys.exit(f"cannot tell which unit {path} replaces")
        units[matched[0]] = path.resolve()

    out = BUILD / f"seed{args.seed}"
    out.mkdir(parents=True, exist_ok=True)
    gain = write_vectors(out, args.seed)
    ok = build_and_run(out, args.seed, gain, list(units.values()))
    print("mctx_pfb:", "PASS" if ok else "FAIL")
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
