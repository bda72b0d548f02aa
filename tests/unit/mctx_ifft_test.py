#!/usr/bin/env python3
"""IFFT unit test: load sums, odd-bin negation, the six stages and the output word order, against the model."""

import argparse
import os
import random
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from mctx_model import BINS, CARRIERS, Ifft, bin_input, load_bin  # noqa: E402

BUILD = ROOT / "build" / "rtl_back" / "mctx_ifft"
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELLS = KIT / "sg13g2_stdcell" / "verilog"
SRAM = KIT / "sg13g2_sram" / "verilog"
FRAMES = 14


def frame_stimulus(rng, frame):
    """Carrier samples as (I, Q) and the match mask of every load step."""
    kind = frame % 7
    if kind == 3:
        # Every carrier on one bin at full scale, so the sum saturates
        value = rng.choice([32767, -32768])
        samples = [(value, -value if value > -32768 else 32767) for _ in range(CARRIERS)]
        masks = [0] * BINS
        masks[rng.randrange(BINS)] = 0xFFFF
        masks[rng.randrange(BINS)] = 0x8001
        return samples, masks
    if kind == 5:
        return [(0, 0)] * CARRIERS, [0] * BINS
    scale = 32768 if kind in (1, 4) else 4096
    samples = [(rng.randrange(-scale, scale), rng.randrange(-scale, scale)) for _ in range(CARRIERS)]
    if kind == 6:
        samples[0] = (-32768, -32768)
    masks = []
    for _ in range(BINS):
        mask = 0
        for carrier in range(CARRIERS):
            if rng.random() < 0.12:
                mask |= 1 << carrier
        masks.append(mask)
    return samples, masks


def expected_words(frame, samples, masks):
    """IFFT output words of the frame as 64-bit {x1_q, x1_i, x0_q, x0_i}."""
    bins = [None] * BINS
    for step in range(BINS):
        total_i = sum(samples[c][0] for c in range(CARRIERS) if masks[step] >> c & 1)
        total_q = sum(samples[c][1] for c in range(CARRIERS) if masks[step] >> c & 1)
        bins[load_bin(step)] = bin_input(total_i, total_q, load_bin(step), frame)
    load_words = [(bins[j], bins[j + 32]) for j in range(32)]
    words, _ = Ifft.transform_words(load_words)
    return [pack(x0, x1) for x0, x1 in words]


def pack(x0, x1):
    value = 0
    for part in (x1[1], x1[0], x0[1], x0[0]):
        value = (value << 16) | (part & 0xFFFF)
    return value


def write_vectors(out, seed):
    rng = random.Random(seed)
    sample_lines = []
    mask_lines = []
    expect_lines = []
    for frame in range(FRAMES):
        samples, masks = frame_stimulus(rng, frame)
        sample_lines += [f"{(q & 0xFFFF) << 16 | (i & 0xFFFF):08x}" for i, q in samples]
        mask_lines += [f"{mask:04x}" for mask in masks]
        expect_lines += [f"{word:016x}" for word in expected_words(frame, samples, masks)]
    (out / "samples.hex").write_text("\n".join(sample_lines) + "\n")
    (out / "masks.hex").write_text("\n".join(mask_lines) + "\n")
    (out / "expect.hex").write_text("\n".join(expect_lines) + "\n")
    print(f"vectors: {FRAMES} frames in {out}")


def build_and_run(out, seed, unit_source):
    sources = [ROOT / "rtl" / "mctx_tables_pkg.sv", ROOT / "rtl" / "mctx_clock_gate.sv",
               ROOT / "rtl" / "mctx_sram_64x64.sv", unit_source,
               ROOT / "tests" / "unit" / "mctx_ifft_tb.sv",
               SRAM / "RM_IHPSG13_1P_64x64_c2_bm_bist.v", SRAM / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
               CELLS / "sg13g2_stdcell.v", CELLS / "sg13g2_udp.v"]
    command = [
        "verilator", "--binary", "--timing", "--assert", "-j", "2",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps",
        "+define+FUNCTIONAL", "--x-assign", "unique", "--x-initial", "unique",
        "--top-module", "mctx_ifft_tb", "--Mdir", str(out / "obj"), "-o", "sim",
    ] + [str(path) for path in sources]
    print("build: verilator --binary", out / "obj")
    build = subprocess.run(command, capture_output=True, text=True)
    if build.returncode != 0:
        print(build.stderr)
        return False
    run = [str(out / "obj" / "sim"), "+verilator+rand+reset+2", f"+verilator+seed+{seed}",
           f"+vectors={out}", f"+frames={FRAMES}"]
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
    parser.add_argument("--source", type=Path, default=ROOT / "rtl" / "mctx_ifft.sv",
                        help="IFFT source to test, for trying a changed copy")
    args = parser.parse_args()

    out = BUILD / f"seed{args.seed}"
    out.mkdir(parents=True, exist_ok=True)
    write_vectors(out, args.seed)
    ok = build_and_run(out, args.seed, args.source.resolve())
    print("mctx_ifft:", "PASS" if ok else "FAIL")
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
