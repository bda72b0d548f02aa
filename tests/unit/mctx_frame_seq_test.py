#!/usr/bin/env python3
"""Frame sequencer unit test against the edge rules of the reference model."""

import argparse
import random
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import mctx_model as model  # noqa: E402

BUILD = ROOT / "build" / "rtl_front" / "mctx_frame_seq"
EPOCHS = 2


def pick_strobes(rng, edges):
    """Strobe edges: before F(0), at F(0), inside and at the end of windows, every phase."""
    strobes = [5, 263, 264]
    sequencer = model.FrameSequencer()
    for seen in strobes:
        sequencer.see_strobe(seen)

    # Phases around the frame-skip limit and the sweep edge
    phases = [0, 1, 256, 257, 258, 286, 287, 288, 289, 350, 351]
    phases += [rng.randrange(352) for _ in range(30)]
    rng.shuffle(phases)
    for phase in phases:
        last = sequencer.last()
        kind = rng.randrange(4)
        if kind == 0:
            # The window opens at the edge after the strobe
            seen = last.window_open - 1
        elif kind == 1:
            # One edge too early, so the strobe is dropped
            seen = last.window_open - 2
        else:
            frame = (last.window_open - model.F0) // model.FRAME + 1 + rng.randrange(2)
            seen = model.frame_start(frame) + phase - 1
        if rng.randrange(5) == 0:
            # A second strobe inside the window
            if seen <= strobes[-1]:
                continue
            sequencer.see_strobe(seen)
            strobes.append(seen)
            seen += rng.randrange(1, 300)
        if seen + 2000 > edges:
            break
        if seen <= strobes[-1]:
            continue
        sequencer.see_strobe(seen)
        strobes.append(seen)
    return strobes


def expected_lines(strobes, edges):
    sequencer = model.FrameSequencer()
    take = set()
    drop = set()
    for seen in strobes:
        (take if sequencer.see_strobe(seen) else drop).add(seen + 1)

    closed = set()
    open_pulse = {}
    boundary = {}
    for strobe in sequencer.taken:
        closed.update(range(strobe.seen + 1, strobe.window_open))
        open_pulse[strobe.window_open] = True
        boundary[strobe.sweep_edge] = 65 * strobe.delta

    lines = []
    ts_bank = 0
    start_frac = 0
    for edge in range(edges):
        running = edge >= model.F0
        clear_active = edge <= 255
        cycle = (edge - model.F0) % model.FRAME if running else 0
        odd = (edge - model.F0) // model.FRAME % 2 if running else 0
        sweep_start = running and cycle == 288
        if edge in boundary:
            ts_bank ^= 1
            start_frac = boundary[edge]
        fields = [
            (running, 1), (clear_active, 1), (edge & 255 if clear_active else 0, 8),
            (cycle, 9), (odd, 1), (edge in take, 1), (edge in drop, 1), (edge in closed, 1),
            (edge in open_pulse, 1), (sweep_start, 1), (edge in boundary, 1), (ts_bank, 1),
            (start_frac, 16),
        ]
        value = 0
        shift = 0
        for field, width in fields:
            value |= int(field) << shift
            shift += width
        lines.append(f"{value:016x}\n")
    return lines, len(sequencer.taken), len(drop)


def build_and_run(out, seed, edges, unit_source):
    sources = [unit_source, ROOT / "tests" / "unit" / "mctx_frame_seq_tb.sv"]
    command = [
        "verilator", "--binary", "--timing", "--assert", "-j", "2",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps",
        "--x-assign", "unique", "--x-initial", "unique",
        "--top-module", "mctx_frame_seq_tb", "--Mdir", str(out / "obj"), "-o", "sim",
    ] + [str(path) for path in sources]
    print("build:", " ".join(command[:4]), "...")
    build = subprocess.run(command, capture_output=True, text=True)
    if build.returncode != 0:
        print(build.stderr)
        return False
    run = [str(out / "obj" / "sim"), f"+vectors={out}", f"+edges={edges}", f"+epochs={EPOCHS}",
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
    parser.add_argument("--source", type=Path, default=ROOT / "rtl" / "mctx_frame_seq.sv",
                        help="frame sequencer source to test, for trying a changed copy")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    out = BUILD / f"seed{args.seed}"
    out.mkdir(parents=True, exist_ok=True)
    for epoch in range(EPOCHS):
        strobes = pick_strobes(rng, args.edges)
        lines, taken, dropped = expected_lines(strobes, args.edges)
        (out / f"strobes{epoch}.hex").write_text("".join(f"{seen:08x}\n" for seen in strobes + [0xFFFFFFFF]))
        (out / f"expect{epoch}.hex").write_text("".join(lines))
        print(f"vectors: epoch {epoch}, {len(strobes)} strobes, {taken} taken, {dropped} dropped")

    ok = build_and_run(out, args.seed, args.edges, args.source.resolve())
    print("mctx_frame_seq:", "PASS" if ok else "FAIL")
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
