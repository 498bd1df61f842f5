#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$(realpath -m "${1:-$root/build/unit}")
pdk=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
sram=$pdk/sg13g2_sram/verilog

for tool in verilator timeout; do
    command -v "$tool" > /dev/null || { echo "FAIL: $tool not found"; exit 1; }
done
for model in "$sram"/RM_IHPSG13_1P_256x{64,48,16}_c2_bm_bist.v "$sram"/RM_IHPSG13_1P_core_behavioral_bm_bist.v; do
    [ -f "$model" ] || { echo "FAIL: $model not found"; exit 1; }
done
mkdir -p "$out"
cd "$root"

ring_files=(rtl/sync_cell.sv rtl/reset_sync.sv rtl/ring_start.sv rtl/ring_sender.sv rtl/ring_receiver.sv
            rtl/error_log.sv rtl/ring_registers.sv rtl/ring_node.sv)
mbist_files=(rtl/sync_cell.sv rtl/reset_sync.sv rtl/sram_data.sv rtl/sram_tag.sv rtl/sram_ecc.sv rtl/mbist_port.sv
             "$sram"/RM_IHPSG13_1P_256x{64,48,16}_c2_bm_bist.v "$sram"/RM_IHPSG13_1P_core_behavioral_bm_bist.v)

failed=0

# Builds one bench, runs it and wants "PASS <bench>" as its last line.
run_bench() {
    local bench=$1
    shift
    local log=$out/$bench.log
    if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
            --top-module "$bench" -Mdir "$out/$bench" -o "$bench" "$@" "tests/unit/$bench.sv" > "$out/$bench.build.log" 2>&1; then
        echo "FAIL $bench: build failed, see $out/$bench.build.log"
        failed=1
        return
    fi
    local status=0
    timeout 300 "$out/$bench/$bench" > "$log" 2>&1 || status=$?
    if [ "$status" -ne 0 ]; then
        echo "FAIL $bench: exit status $status, see $log"
        failed=1
        return
    fi
    if [ "$(grep -v '^- ' "$log" | tail -n 1)" != "PASS $bench" ]; then
        echo "FAIL $bench: no PASS line, see $log"
        failed=1
        return
    fi
    grep '^FIGURE' "$log" || true
    echo "PASS $bench"
}

run_bench ring_node_tb "${ring_files[@]}"
run_bench mbist_port_tb "${mbist_files[@]}"

exit $failed
