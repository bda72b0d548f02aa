#!/usr/bin/env python3
"""APB register vectors with outcomes from the reference model."""

import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import mctx_model as model  # noqa: E402


class FrameState:
    """The parts of the frame sequencer that a register access reads."""

    def __init__(self):
        self.closed = 0
        self.sticky_drop = 0

    def window_closed(self, edge):
        return self.closed


class CoreView:
    def __init__(self):
        self.sequencer = FrameState()
        self.ts_bank = 0
        self.edge = 0
        self.regs = model.RegisterFile()


def random_address(rng):
    pick = rng.randrange(10)
    if pick < 2:
        return rng.choice([0x000, 0x004, 0x004, 0x008, 0x00C])
    if pick < 5:
        return model.cfg_address(rng.randrange(16), rng.randrange(2), rng.randrange(2))
    if pick < 8:
        return model.coef_address(rng.randrange(model.COEF_WORDS))
    if pick == 8:
        return rng.randrange(4096)
    return model.coef_address(rng.randrange(150, 256))


def make_vectors(seed, count):
    rng = random.Random(seed)
    block = model.Block()
    core = CoreView()
    lines = []

    def access(write, address, data, pulse=0):
        if pulse:
            core.sequencer.sticky_drop = 1
        event = model.Event(model.APB_WRITE if write else model.APB_READ, 0, 0, a=address, d=data)
        error, value = block.apb_access(core, event)
        lines.append(f"{int(write)} {address:03x} {data:08x} {core.ts_bank} {core.sequencer.closed} "
                     f"{pulse} {error} {value or 0:08x}")

    # Fill both banks and every coefficient word
    for bank in range(2):
        core.ts_bank = 1 - bank
        for carrier in range(16):
            access(1, model.cfg_address(carrier, bank, 0), rng.getrandbits(32))
            access(1, model.cfg_address(carrier, bank, 1), rng.getrandbits(32))
    for word in range(model.COEF_WORDS):
        access(1, model.coef_address(word), rng.getrandbits(32))

    # Mixed traffic in every frame state
    while len(lines) < count:
        if rng.randrange(8) == 0:
            core.ts_bank = rng.randrange(2)
            core.sequencer.closed = int(rng.randrange(4) == 0)
        address = random_address(rng)
        write = rng.randrange(2)
        if write and address == 0x000:
            continue
        pulse = int(address == 0x004 and rng.randrange(3) == 0)
        access(write, address, rng.getrandbits(32), pulse)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=2000)
    parser.add_argument("out", type=Path)
    args = parser.parse_args()

    lines = make_vectors(args.seed, args.count)
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    print(f"[vectors] {len(lines)} accesses written to {args.out}")


if __name__ == "__main__":
    main()
