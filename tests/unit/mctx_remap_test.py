#!/usr/bin/env python3
"""Remapper unit test: load matches against the model's swap rule, and the select copies in the netlist."""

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

BUILD = ROOT / "build" / "rtl_front" / "mctx_remap"
PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELLS = PDK / "sg13g2_stdcell"
LIBERTY = CELLS / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib"
LEVEL1_COPIES = 2
LEVEL2_COPIES = 14
MAX_LOADS = 8


def make_epoch(rng, edges, bin_map, first):
    """Stimulus and expected matches of one epoch; bin_map is kept across epochs."""
    takes = []
    edge = 60 + rng.randrange(40)
    while edge < edges - 100:
        takes.append(edge)
        edge += rng.choice([8, 9, 12, rng.randrange(8, 600), rng.randrange(8, 600)])

    # Fill the whole map in the first epoch before the first change-over
    writes = {}
    if first:
        for index, word in enumerate(rng.sample(range(32), 32)):
            writes[2 + index] = (word >> 4, word & 15, rng.randrange(64))
    for _ in range(edges // 20):
        write_edge = rng.randrange(40, edges)
        writes[write_edge] = (rng.randrange(2), rng.randrange(16), rng.randrange(64))

    # Enables change often, and now and then at the take
    enables = {0: rng.getrandbits(16)}
    for take in takes:
        enables[take - rng.choice([0, 1, 2, 5])] = rng.getrandbits(16)
    for _ in range(edges // 30):
        enables[rng.randrange(edges)] = rng.getrandbits(16)

    remapper = model.Remapper(model.ContextMemory())
    take_set = set(takes)
    carrier_en = 0
    lines = []
    expect = []
    pending = 0
    for edge in range(edges):
        # Inputs before this edge
        carrier_en = enables.get(edge, carrier_en)
        take = edge in take_set
        write = writes.get(edge)
        valid = rng.randrange(5) != 0
        load = rng.randrange(64)
        mapped = bin_map[remapper.bank][rng.randrange(16)]
        if rng.randrange(4) == 0 and mapped is not None:
            load = mapped

        # Output before this edge is the match registered at the edge before
        expect.append(pending)

        # A take seen at t_s is signalled before t_s + 1
        if take:
            remapper.schedule(edge + 3, carrier_en)
        remapper.update(edge)
        match = 0
        if valid:
            for carrier in range(16):
                if (remapper.enables >> carrier) & 1 and bin_map[remapper.bank][carrier] == load:
                    match |= 1 << carrier
        pending = match
        if write is not None:
            bank, carrier, value = write
            bin_map[bank][carrier] = value

        word = (int(take) << 40) | (carrier_en << 24) | (int(valid) << 23) | (load << 17)
        if write is not None:
            word |= (1 << 16) | (write[0] << 15) | (write[1] << 11) | (write[2] << 5)
        lines.append(word)
    return lines, expect, len(takes)


def run_simulation(out, seed, edges, epochs, unit_source):
    sources = [ROOT / "rtl" / "mctx_clock_gate.sv", unit_source,
               ROOT / "tests" / "unit" / "mctx_remap_tb.sv", CELLS / "verilog" / "sg13g2_stdcell.v",
               CELLS / "verilog" / "sg13g2_udp.v"]
    command = [
        "verilator", "--binary", "--timing", "--assert", "-j", "2",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps",
        "--x-assign", "unique", "--x-initial", "unique",
        "--top-module", "mctx_remap_tb", "--Mdir", str(out / "obj"), "-o", "sim",
    ] + [str(path) for path in sources]
    print("build:", " ".join(command[:4]), "...")
    build = subprocess.run(command, capture_output=True, text=True)
    if build.returncode != 0:
        print(build.stderr)
        return False
    run = [str(out / "obj" / "sim"), f"+vectors={out}", f"+edges={edges}", f"+epochs={epochs}",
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


def check_netlist(out, unit_source):
    """Synthesize the remapper and count the select copies and their loads."""
    netlist = out / "mctx_remap_netlist.v"
    script = (
        f"read_liberty -lib {LIBERTY}; "
        f"read_slang {ROOT / 'rtl' / 'mctx_clock_gate.sv'} {unit_source} --top mctx_remap; "
        "chformal -remove; synth -top mctx_remap -flatten; "
        f"dfflibmap -liberty {LIBERTY}; abc -D 7100 -liberty {LIBERTY}; opt_clean; "
        f"write_verilog -noattr {netlist}"
    )
    print("synthesize the remapper for the copy check")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0 or not netlist.exists():
        print(result.stdout, result.stderr)
        return False

    drivers = {}
    loads = {}
    text = netlist.read_text()
    for cell_type, body in re.findall(r"\n\s*(sg13g2_\w+)\s+\S+\s*\((.*?)\);", text, re.S):
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body):
            net = net.strip()
            if pin in ("Q", "Q_N", "Y", "X", "GCLK"):
                drivers.setdefault(net, []).append(cell_type)
            else:
                loads.setdefault(net, []).append(cell_type)

    ok = True
    for level, copies in (("select_level1", LEVEL1_COPIES), ("select_level2", LEVEL2_COPIES)):
        for copy in range(copies):
            net = f"{level}[{copy}]"
            flops = [cell for cell in drivers.get(net, []) if "df" in cell]
            count = len(loads.get(net, []))
            good = len(flops) == 1 and 0 < count <= MAX_LOADS
            ok &= good
            if not good:
                print(f"FAIL {net}: driven by {drivers.get(net)}, {count} loads")
    print(f"{LEVEL1_COPIES + LEVEL2_COPIES} select copies checked in the netlist:", "PASS" if ok else "FAIL")
    return ok


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--edges", type=int, default=20000)
    parser.add_argument("--source", type=Path, default=ROOT / "rtl" / "mctx_remap.sv",
                        help="remapper source to test, for trying a changed copy")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    out = BUILD / f"seed{args.seed}"
    out.mkdir(parents=True, exist_ok=True)
    bin_map = [[None] * 16 for _ in range(2)]
    epochs = 2
    for epoch in range(epochs):
        lines, expect, takes = make_epoch(rng, args.edges, bin_map, epoch == 0)
        (out / f"stim{epoch}.hex").write_text("".join(f"{line:011x}\n" for line in lines))
        (out / f"expect{epoch}.hex").write_text("".join(f"{value:04x}\n" for value in expect))
        print(f"vectors: epoch {epoch}, {args.edges} edges, {takes} strobes taken")

    ok = run_simulation(out, args.seed, args.edges, epochs, args.source.resolve())
    ok &= check_netlist(out, args.source.resolve())
    print("mctx_remap:", "PASS" if ok else "FAIL")
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
