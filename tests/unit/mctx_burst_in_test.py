#!/usr/bin/env python3
"""Burst input unit test against the edge rules of the reference model."""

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

BUILD = ROOT / "build" / "rtl_front" / "mctx_burst_in"
PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
SRAM = PDK / "sg13g2_sram" / "verilog"


def make_stimulus(rng, edges):
    """Strobes every few thousand edges and bursts of several shapes between them."""
    strobes = []
    seen = 264 + rng.randrange(600)
    while seen < edges - 6000:
        strobes.append(seen)
        seen += rng.randrange(3000, 5000)
    strobes.append(seen)

    # Timeslots start before F(0), right after a strobe or late in the slot.
    # Each carrier gets at most five words a timeslot, except that one long
    # burst of six lends its last word to the next timeslot. The last two
    # timeslots get no new words, so waiting words drain.
    bursts = []
    carry = [0] * 16
    starts = [100] + [strobe + rng.choice([1, 2, 30, 500, 1200]) for strobe in strobes[:-2]]
    for start in starts:
        budget = [5 - value for value in carry]
        carry = [0] * 16
        long_carrier = rng.randrange(16) if rng.randrange(2) else None
        plan = []
        for carrier in rng.sample(range(16), rng.randrange(1, 17)):
            count = min(budget[carrier], rng.choice([5, 5, 5, 3, 1]))
            if carrier == long_carrier and budget[carrier] == 5:
                count = 6
                carry[carrier] = 1
            plan.append([carrier, count])

        # Send the words carrier by carrier, or interleaved
        edge = start
        interleave = rng.randrange(2)
        while any(count for _, count in plan):
            for entry in plan:
                if entry[1] == 0:
                    continue
                steps = 1 if interleave else entry[1]
                for _ in range(steps):
                    bursts.append((edge, entry[0], rng.getrandbits(32)))
                    edge += rng.choice([0, 0, 1, 7])
                    entry[1] -= 1
    return strobes, bursts


def expected(strobes, bursts, edges):
    sequencer = model.FrameSequencer()
    symbols = model.SymbolBuffer()
    burst = model.BurstInput(symbols)
    for edge, carrier, data in bursts:
        burst.offer(model.Event(model.BURST, 0, edge, a=carrier, d=data))

    strobe_set = set(strobes)
    ready = []
    for edge in range(edges):
        if edge in strobe_set:
            sequencer.see_strobe(edge)
        last = sequencer.last()
        if last is not None and edge == last.window_open:
            burst.open_window(len(sequencer.taken) % 2)
        ready.append(burst.ready(edge))
        burst.step(edge, not sequencer.window_closed(edge))
    return ready, burst, symbols, sequencer


def build_and_run(out, seed, edges, unit_source, bursts, writes):
    sources = [
        ROOT / "rtl" / "mctx_sram_256x32.sv",
        ROOT / "rtl" / "mctx_frame_seq.sv",
        unit_source,
        ROOT / "tests" / "unit" / "mctx_burst_in_tb.sv",
        SRAM / "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
        SRAM / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    ]
    command = [
        "verilator", "--binary", "--timing", "--assert", "-j", "2",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps", "+define+FUNCTIONAL",
        "--x-assign", "unique", "--x-initial", "unique",
        "--top-module", "mctx_burst_in_tb", "--Mdir", str(out / "obj"), "-o", "sim",
    ] + [str(path) for path in sources]
    print("build:", " ".join(command[:4]), "...")
    build = subprocess.run(command, capture_output=True, text=True)
    if build.returncode != 0:
        print(build.stderr)
        return False
    run = [str(out / "obj" / "sim"), f"+vectors={out}", f"+edges={edges}",
           f"+bursts={bursts}", f"+writes={writes}",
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
    parser.add_argument("--edges", type=int, default=40000)
    parser.add_argument("--source", type=Path, default=ROOT / "rtl" / "mctx_burst_in.sv",
                        help="burst input source to test, for trying a changed copy")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    out = BUILD / f"seed{args.seed}"
    out.mkdir(parents=True, exist_ok=True)
    strobes, bursts = make_stimulus(rng, args.edges)
    ready, burst, symbols, sequencer = expected(strobes, bursts, args.edges)
    if burst.pending():
        print("stimulus error: burst words left over at the end of the run")
        sys.exit(1)

    (out / "strobes.hex").write_text("".join(f"{edge:08x}\n" for edge in strobes + [0xFFFFFFFF]))
    (out / "bursts.hex").write_text("".join(f"{edge:08x}{carrier:08x}{data:08x}\n"
                                            for edge, carrier, data in bursts))
    (out / "ready.hex").write_text("".join(f"{int(value)}\n" for value in ready))
    writes = [(edge, model.SymbolBuffer.address(half, carrier, word), data)
              for edge, carrier, half, word, data in burst.writes]
    (out / "writes.hex").write_text("".join(f"{edge:08x}{address:08x}{data:08x}\n"
                                            for edge, address, data in writes))
    (out / "final.hex").write_text("".join(f"{0 if word is None else 1}{word or 0:08x}\n"
                                           for word in symbols.words))
    print(f"vectors: {len(strobes)} strobes, {len(sequencer.taken)} taken, "
          f"{len(bursts)} burst words, {len(writes)} writes")

    ok = build_and_run(out, args.seed, args.edges, args.source.resolve(), len(bursts), len(writes))
    print("mctx_burst_in:", "PASS" if ok else "FAIL")
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
