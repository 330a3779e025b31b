#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh
# Build and run the top-level unit testbenches
# ----------------------------------------------------------------------------
# Usage: tests/unit/top/run.sh [bench ...]   (from any folder)
# SIM names the Verilator executable, OUT the build folder and RTL the RTL
# folder.

set -u -o pipefail

root="$(cd "$(dirname "$0")/../../.." && pwd)"
cd "$root"
SIM="${SIM:-verilator}"
OUT="${OUT:-build/unit/top}"
RTL="${RTL:-rtl}"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
models=(
    tb/cells/sg13g2_slgcp_1.v
    "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
    "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)

benches=("$@")
if [ ${#benches[@]} -eq 0 ]; then
    benches=(tb_spec_buffer tb_coef_ctrl tb_apb tb_schedule tb_top_smoke)
fi

passed=0
failed=0
for bench in "${benches[@]}"; do
    dir="$OUT/$bench"
    mkdir -p "$dir"
    if ! "$SIM" --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 \
            +define+FUNCTIONAL --top-module "$bench" -Mdir "$dir/obj" -o "$bench" \
            "${models[@]}" "$RTL"/fdic_*.v "$RTL"/fdic.v "tests/unit/top/$bench.sv" > "$dir/build.log" 2>&1; then
        echo "$bench: build failed, see $dir/build.log"
        failed=$((failed + 1))
        continue
    fi
    runs=("+verilator+seed+1")
    if [ "$bench" = tb_top_smoke ]; then
        runs=("+case=workload" "+case=backpressure" "+case=antenna")
    fi
    for run in "${runs[@]}"; do
        log="$dir/run${run//[+=]/_}.log"
        if "$dir/obj/$bench" "$run" > "$log" 2>&1 && grep -q "^PASS $bench" "$log" \
                && ! grep -q "%Error" "$log"; then
            echo "$bench $run: pass"
            passed=$((passed + 1))
        else
            echo "$bench $run: FAIL, see $log"
            grep -m 5 -E "Error|FAIL" "$log"
            failed=$((failed + 1))
        fi
    done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
