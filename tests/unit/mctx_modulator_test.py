#!/usr/bin/env python3
"""Modulator unit test against the reference model's pass function."""

import argparse
import os
import random
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import mctx_model as model  # noqa: E402

BUILD = ROOT / "build" / "rtl_front" / "mctx_modulator"
PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
SRAM = PDK / "sg13g2_sram" / "verilog"


def make_vectors(seed, frames, out):
    rng = random.Random(seed)
    out.mkdir(parents=True, exist_ok=True)

    # Configuration words 4c + 1 + bank, and spare word 4c + 3
    context = model.ContextMemory()
    config = [0] * 64
    for carrier in range(16):
        for bank in range(2):
            gain = rng.choice([0, 65535, 65536 // 2, rng.randrange(65536), rng.randrange(65536)])
            offset = rng.choice([-32768, 32767, 0, rng.randrange(-32768, 32768)])
            bin_number = rng.randrange(64)
            context.config[carrier][bank] = [offset, gain, bin_number]
            config[4 * carrier + 1 + bank] = (bin_number << 32) | (gain << 16) | (offset & 0xFFFF)
        config[4 * carrier + 3] = rng.getrandbits(64)

    # Burst words, with noise in the words past the timeslot
    symbols = model.SymbolBuffer()
    words = [rng.getrandbits(32) for _ in range(256)]
    symbols.words = list(words)

    # Boundary sweeps: the first sweep, neighbours, both delta limits
    boundaries = {3: rng.randrange(352), 6: 0, 7: 351, 12: rng.randrange(352)}
    if frames > 60:
        boundaries[40] = rng.randrange(352)

    modulator = model.Modulator(context, symbols)
    expected = []
    ts_bank = 0
    for frame in range(2, frames + 1):
        boundary = frame in boundaries
        if boundary:
            ts_bank ^= 1
        for carrier in range(16):
            sample, _ = modulator.one_pass(carrier, ts_bank, boundary, 65 * boundaries.get(frame, 0))
            i_value, q_value = sample
            expected.append(((q_value & 0xFFFF) << 16) | (i_value & 0xFFFF))

    (out / "config.hex").write_text("".join(f"{word:016x}\n" for word in config))
    (out / "symbols.hex").write_text("".join(f"{word:08x}\n" for word in words))
    entries = [(frame << 16) | (65 * delta) for frame, delta in sorted(boundaries.items())]
    (out / "boundaries.hex").write_text("".join(f"{entry:08x}\n" for entry in entries + [0]))
    (out / "expect.hex").write_text("".join(f"{entry:08x}\n" for entry in expected))
    print(f"vectors: seed {seed}, sample frames 2 to {frames}, boundaries at {sorted(boundaries)}")
    return len(expected)


def build_and_run(out, frames, seed, unit_source):
    sources = [
        ROOT / "rtl" / "mctx_tables_pkg.sv",
        ROOT / "rtl" / "mctx_sram_256x32.sv",
        ROOT / "rtl" / "mctx_sram_64x64.sv",
        unit_source,
        ROOT / "tests" / "unit" / "mctx_modulator_tb.sv",
        SRAM / "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
        SRAM / "RM_IHPSG13_1P_64x64_c2_bm_bist.v",
        SRAM / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    ]
    command = [
        "verilator", "--binary", "--timing", "--assert", "-j", "2",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "+define+FUNCTIONAL",
        "--timescale", "1ns/1ps", "--x-assign", "unique", "--x-initial", "unique",
        "--top-module", "mctx_modulator_tb", "--Mdir", str(out / "obj"), "-o", "sim",
    ] + [str(path) for path in sources]
    print("build:", " ".join(command[:4]), "...")
    build = subprocess.run(command, capture_output=True, text=True)
    if build.returncode != 0:
        print(build.stderr)
        return False
    run = [str(out / "obj" / "sim"), f"+vectors={out}", f"+frames={frames}",
           "+verilator+rand+reset+2", f"+verilator+seed+{seed}"]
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
    parser.add_argument("--frames", type=int, default=420)
    parser.add_argument("--source", type=Path, default=ROOT / "rtl" / "mctx_modulator.sv",
                        help="modulator source to test, for trying a changed copy")
    args = parser.parse_args()

    out = BUILD / f"seed{args.seed}"
    make_vectors(args.seed, args.frames, out)
    ok = build_and_run(out, args.frames, args.seed, args.source.resolve())
    print("mctx_modulator:", "PASS" if ok else "FAIL")
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
