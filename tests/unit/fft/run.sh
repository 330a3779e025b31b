#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh
# Builds and runs the FFT engine unit test
# ----------------------------------------------------------------------------
# SIM, when set, holds the simulator's command line with its own thread
# options, and the bench runs there in place of Verilator.
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
OUT=${OUT:-$ROOT/build/fft/unit}
THREADS=${THREADS:-2}
SRAM=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
HERE=$ROOT/tests/unit/fft

mkdir -p "$OUT"
cd "$ROOT"

# Generated ROM up to date, and lint of the engine in both directions
python3 "$ROOT/scripts/gen_twiddle.py" --check
cat > "$OUT/lint.vlt" <<WAIVER
\`verilator_config
lint_off -rule LATCH -file "*/tb/cells/sg13g2_slgcp_1.v"
WAIVER
for inverse in 0 1; do
    verilator --lint-only -Wall -GINVERSE=$inverse --top-module fdic_fft "$OUT/lint.vlt" \
        "$ROOT/tb/cells/sg13g2_slgcp_1.v" "$ROOT/rtl/fdic_clock_gate.v" "$ROOT"/rtl/fdic_fft*.v
done
echo "lint clean"

# Vectors
python3 "$HERE/fft_ref.py" "$OUT/vectors"
python3 "$HERE/fft_ref.py" --corrupt "$OUT/corrupt" > /dev/null

# Sources
cat > "$OUT/files.f" <<LIST
+define+FUNCTIONAL
$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v
$ROOT/tb/cells/sg13g2_slgcp_1.v
$ROOT/rtl/fdic_clock_gate.v
$ROOT/rtl/fdic_sram_2p_256x32.v
$ROOT/rtl/fdic_fft_twiddle.v
$ROOT/rtl/fdic_fft_agu.v
$ROOT/rtl/fdic_fft_butterfly.v
$ROOT/rtl/fdic_fft.v
$HERE/fdic_fft_check.sv
$HERE/fdic_fft_tb.sv
LIST

# A run passes on exit 0 with BENCH PASS and no error line
passed() {
    local log=$1 status=$2
    [ "$status" -eq 0 ] && grep -q '^BENCH PASS' "$log" \
        && ! grep -q -E '^BENCH FAIL|ERROR|%Error|%Fatal' "$log"
}

# One run: expected outcome (pass or fail), log name, command
check_run() {
    local expect=$1 log=$OUT/$2
    shift 2
    local status=0
    "$@" > "$log" 2>&1 || status=$?
    if [ "$expect" = pass ]; then
        if ! passed "$log" $status; then
            echo "FAIL: $log (exit $status)"
            tail -n 20 "$log"
            return 1
        fi
        grep -E 'start to done|cases,' "$log"
        echo "pass: $log"
    else
        if passed "$log" $status; then
            echo "FAIL: negative run $log passed"
            return 1
        fi
        echo "fails as it should: $log ($(grep -m 1 -E 'ERROR|Error' "$log" | cut -c 1-100))"
    fi
}

# The corrupted expected file and the deliberate collision must both fail
if [ -z "${SIM:-}" ]; then
    rm -rf "$OUT/obj"
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --threads 1 \
        --build-jobs "$THREADS" --top-module fdic_fft_tb -Mdir "$OUT/obj" \
        -f "$OUT/files.f" > "$OUT/build.log" 2>&1 || { tail -n 30 "$OUT/build.log"; exit 1; }
    BIN=("$OUT/obj/Vfdic_fft_tb")
    check_run pass verilator.log "${BIN[@]}" "+vectors=$OUT/vectors"
    check_run fail verilator_corrupt.log "${BIN[@]}" "+vectors=$OUT/corrupt"
    check_run fail verilator_collide.log "${BIN[@]}" "+vectors=$OUT/vectors" +collide
else
    read -r -a RUN <<< "$SIM"
    RUN+=(-f "$OUT/files.f")
    check_run pass sim.log "${RUN[@]}" "+vectors=$OUT/vectors"
    check_run fail sim_corrupt.log "${RUN[@]}" "+vectors=$OUT/corrupt"
    check_run fail sim_collide.log "${RUN[@]}" "+vectors=$OUT/vectors" +collide
fi
