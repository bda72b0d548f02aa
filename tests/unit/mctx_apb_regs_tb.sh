#!/bin/sh
# Build and run the APB slave and register block testbench

set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/mctx_apb_regs}
seeds=${SEEDS:-"1 2 3"}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

mkdir -p "$build"

# Compile
echo "[run] building in $build"
verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
    -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN \
    --x-assign unique --x-initial unique --timescale 1ns/1ps \
    +define+FUNCTIONAL --top-module mctx_apb_regs_tb --Mdir "$build/obj" -o mctx_apb_regs_tb \
    "$root/rtl/mctx_sync.sv" "$root/rtl/mctx_reset_sync.sv" "$root/rtl/mctx_clock_gate.sv" \
    "$root/rtl/mctx_sram_64x64.sv" "$root/rtl/mctx_sram_256x32.sv" \
    "$root/rtl/mctx_apb.sv" "$root/rtl/mctx_regs.sv" \
    "$root/tests/unit/mctx_apb_regs_tb.sv" \
    "$srams/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    -v "$cells/sg13g2_udp.v" -v "$cells/sg13g2_stdcell.v" > "$build/build.log" 2>&1 || {
    tail -40 "$build/build.log"
    echo "[run] build failed"
    exit 1
}

# Run each seed from a random start state
status=0
for seed in $seeds; do
    echo "[run] seed $seed"
    log=$build/seed_$seed.log
    vectors=$build/vectors_$seed.txt
    python3 "$root/tests/unit/mctx_apb_regs_vectors.py" --seed "$seed" "$vectors" || {
        echo "[run] seed $seed failed, no vectors"
        status=1
        continue
    }
    timeout 600 "$build/obj/mctx_apb_regs_tb" +verilator+seed+$seed +verilator+rand+reset+2 \
        +vectors="$vectors" > "$log" 2>&1 || true
    cat "$log"
    if ! grep -Eq '^\[tb\] [0-9]+ passed, 0 failed$' "$log"; then
        echo "[run] seed $seed failed"
        status=1
    fi
done
exit $status
