#!/usr/bin/env bash
# Threshold and covariance unit testbenches in Verilator
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
out=${BUILD_DIR:-$root/build/unit_thrcov}
seed=${SEED:-1}
lane_counts=${LANE_COUNTS:-24 32 48}
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

passed=0
failed=0

# The kit's SRAM models are needed, so a missing kit is a failure
if [ ! -f "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" ]; then
    echo "FAIL no SRAM models in $sram"
    echo "0 passed, 1 failed"
    exit 1
fi

run_bench() {
    local name=$1
    local top=$2
    shift 2
    local dir=$out/$name
    mkdir -p "$dir"

    if ! verilator --binary --timing --assert -Wno-fatal -j 3 +define+FUNCTIONAL \
            --x-initial unique --x-assign unique \
            --top-module "$top" -Mdir "$dir" -o sim "$@" > "$dir/build.log" 2>&1; then
        echo "FAIL $name: build, see $dir/build.log"
        failed=$((failed + 1))
        return
    fi

    # Random start state, so that unreset registers show up if they leak out
    "$dir/sim" +verilator+rand+reset+2 +verilator+seed+$seed +seed=$seed > "$dir/run.log" 2>&1
    local status=$?
    if [ $status -eq 0 ] && grep -qx 'BENCH PASS' "$dir/run.log" \
            && ! grep -q 'BENCH FAIL\|%Error' "$dir/run.log"; then
        echo "PASS $(grep 'checked' "$dir/run.log")"
        passed=$((passed + 1))
    else
        echo "FAIL $name, see $dir/run.log"
        grep -m 5 'ERROR\|Error\|BENCH' "$dir/run.log"
        failed=$((failed + 1))
    fi
}

for lanes in $lane_counts; do
    run_bench threshold_$lanes threshold_unit_tb -GLANES=$lanes \
        "$here/sg13g2_slgcp_1_model.sv" "$rtl/clock_gate.sv" "$rtl/sram_256x64.sv" \
        "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        "$rtl/tap_power.sv" "$rtl/threshold_scale.sv" "$rtl/window_divider.sv" "$rtl/threshold_unit.sv" \
        "$here/threshold_unit_tb.sv"
done

run_bench covariance covariance_unit_tb \
    "$here/sg13g2_slgcp_1_model.sv" "$rtl/clock_gate.sv" "$rtl/sram_64x64.sv" \
    "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$rtl/complex_multiplier.sv" "$rtl/covariance_unit.sv" \
    "$here/covariance_unit_tb.sv"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
