#!/bin/sh
# Build and run the burst drop flag testbench on a register block

set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$(cd "${1:-$root/build/b1/src/rtl}" && pwd)
build=${BUILD_DIR:-$root/build/unit/mctx_regs_b1}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

mkdir -p "$build"
log=$build/run.log
rm -f "$log"

# Leave the drop input out for a register block without one
# The register block of A and B has no word_drop input. It is still built
# and run, so that its STATUS bit 4 shows as 0 where a drop should set it.
defines=
if ! grep -q "input  *logic  *word_drop" "$rtl/mctx_regs.sv"; then
    echo "[run] $rtl/mctx_regs.sv has no word_drop input; running without drops"
    defines=+define+NO_DROP_INPUT
fi

# Compile
echo "[run] building $rtl/mctx_regs.sv in $build"
verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
    -Wno-TIMESCALEMOD --x-assign unique --x-initial unique --timescale 1ns/1ps $defines \
    --top-module mctx_regs_b1_tb --Mdir "$build/obj" -o mctx_regs_b1_tb \
    "$rtl/mctx_sync.sv" "$rtl/mctx_clock_gate.sv" "$rtl/mctx_regs.sv" \
    "$root/tests/unit/mctx_regs_b1_tb.sv" \
    -v "$cells/sg13g2_udp.v" -v "$cells/sg13g2_stdcell.v" > "$build/build.log" 2>&1 || {
    tail -40 "$build/build.log"
    echo "[run] build failed"
    exit 1
}

# Run from a random start state
echo "[run] running"
timeout 300 "$build/obj/mctx_regs_b1_tb" +verilator+seed+1 +verilator+rand+reset+2 > "$log" 2>&1 || true
cat "$log"
if grep -Eq '^\[tb\] [0-9]+ passed, 0 failed$' "$log"; then
    echo "[run] PASS"
else
    echo "[run] FAIL"
    exit 1
fi
