#!/usr/bin/env bash
# Lane bank unit benches at several lane counts
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
out=${BUILD_DIR:-$root/build/lanes/unit}
seed=${SEED:-1}
lane_counts=${LANE_COUNTS:-24 32 40 48}

passed=0
failed=0

for bank in correlator reconstruction; do
    for lanes in $lane_counts; do
        dir=$out/${bank}_$lanes
        mkdir -p "$dir"

        if ! verilator --binary --timing --assert -Wno-fatal -j 3 --timescale 1ns/1ps \
                --x-initial unique --x-assign unique \
                --top-module ${bank}_bank_tb -GLANES=$lanes \
                -Mdir "$dir" -o sim \
                "$here/sg13g2_slgcp_1_model.sv" \
                "$rtl/clock_gate.sv" "$rtl/code_ring.sv" \
                "$rtl/${bank}_lane.sv" "$rtl/${bank}_bank.sv" \
                "$here/${bank}_bank_tb.sv" > "$dir/build.log" 2>&1; then
            echo "FAIL ${bank}_bank LANES=$lanes: build, see $dir/build.log"
            failed=$((failed + 1))
            continue
        fi

        # Random start state, so that unreset registers show up if they leak out
        "$dir/sim" +verilator+rand+reset+2 +verilator+seed+$seed > "$dir/run.log" 2>&1
        status=$?
        if [ $status -eq 0 ] && grep -qx 'BENCH PASS' "$dir/run.log" && ! grep -q 'BENCH FAIL\|ERROR\|%Error' "$dir/run.log"; then
            echo "PASS $(grep 'checked' "$dir/run.log")"
            passed=$((passed + 1))
        else
            echo "FAIL ${bank}_bank LANES=$lanes, see $dir/run.log"
            grep -m 5 'ERROR\|Error\|BENCH' "$dir/run.log"
            failed=$((failed + 1))
        fi
    done
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
