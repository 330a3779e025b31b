#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh
# Partition unit tests in Verilator or another simulator
# ----------------------------------------------------------------------------
# Usage: run.sh [framer|store|ctrl|mac|part]...   (all when none is named)
# SIM, when set, is a simulator command that takes -f LIST --top TOP and
# plusargs, and compiles and runs in one call. Otherwise Verilator is used.
# BUILD is the scratch folder (build/part/unit in the repository).
set -eu

HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build/part/unit}
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
JOBS=${JOBS:-2}

TESTS=${*:-framer store ctrl mac part}

# Kit models, wrappers and the clock-gate model
common_files() {
    echo "$ROOT/tb/cells/sg13g2_slgcp_1.v"
    echo "$ROOT/rtl/fdic_clock_gate.v"
    echo "$ROOT/rtl/fdic_sram_2p_256x32.v"
    echo "$ROOT/rtl/fdic_sram_1p_512x64.v"
    echo "$ROOT/rtl/fdic_sram_1p_256x32.v"
    echo "$SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
    echo "$SRAM/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    echo "$SRAM/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
    echo "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    echo "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
}

unit_files() {
    case $1 in
        framer) echo "$ROOT/rtl/fdic_framer.v" ;;
        store)  echo "$ROOT/rtl/fdic_store.v" ;;
        ctrl)   echo "$ROOT/rtl/fdic_part_ctrl.v" ;;
        mac)    printf '%s\n' "$ROOT/rtl/fdic_store.v" "$ROOT/rtl/fdic_mac_lane.v" "$ROOT/rtl/fdic_mac.v" ;;
        part)   printf '%s\n' "$ROOT"/rtl/fdic_fft*.v "$ROOT/rtl/fdic_framer.v" "$ROOT/rtl/fdic_part_ctrl.v" \
                    "$ROOT/rtl/fdic_store.v" "$ROOT/rtl/fdic_mac_lane.v" "$ROOT/rtl/fdic_mac.v" "$ROOT/rtl/fdic_part.v" ;;
        *) echo "unknown test $1" >&2; exit 2 ;;
    esac
}

bench_of() {
    case $1 in
        ctrl) echo tb_part_ctrl ;;
        *)    echo "tb_$1" ;;
    esac
}

status=0
for test in $TESTS; do
    top=$(bench_of "$test")
    work=$BUILD/$test
    mkdir -p "$work"
    list=$work/files.f
    { common_files; unit_files "$test"; echo "$HERE/$top.sv"; } > "$list"

    # Vectors from the model
    case $test in
        framer|mac|part) python3 "$HERE/part_model.py" "$test" "$work/vectors" ;;
    esac

    log=$work/run.log
    if [ -n "${SIM:-}" ]; then
        $SIM -f "$list" --top "$top" +define+FUNCTIONAL "+vec=$work/vectors" ${PLUSARGS:-} > "$log" 2>&1 || true
    else
        verilator --binary --timing -j "$JOBS" -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
            --top-module "$top" -Mdir "$work/obj" -o sim -f "$list" > "$work/build.log" 2>&1 \
            || { echo "$test: build failed, see $work/build.log"; status=1; continue; }
        "$work/obj/sim" "+vec=$work/vectors" ${PLUSARGS:-} > "$log" 2>&1 || true
    fi

    # Only a PASS line from the bench counts
    if grep -q "^$top: PASS" "$log" && ! grep -qiE '^%?(error|fatal)' "$log"; then
        grep "^$top: PASS" "$log"
    else
        echo "$test: FAIL, see $log"
        tail -5 "$log"
        status=1
    fi
done
exit $status
