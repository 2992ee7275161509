#!/usr/bin/env bash
# Top-level smoke runs in Verilator against the reference model's packets
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${BUILD_DIR:-$root/build/unit_top}
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"

rtl=$(ls "$root"/rtl/*.sv)

if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 3 \
        --timescale 1ns/1ps --x-initial unique --x-assign unique \
        +define+FUNCTIONAL --top-module balkhash_ce_smoke_tb \
        -Mdir "$out/obj" -o sim \
        "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
        "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
        "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
        "$here/sg13g2_slgcp_1_model.sv" "$here/sg13g2_mux2_1_model.sv" $rtl \
        "$here/balkhash_ce_smoke_tb.sv" > "$out/build.log" 2>&1; then
    echo "FAIL build, see $out/build.log"
    grep -m 10 '%Error' "$out/build.log"
    echo "0 passed, 1 failed"
    exit 1
fi

passed=0
failed=0

# name, scenario, slots, ksel, alpha, seed, receiver stall percentage
while read -r name scenario slots ksel alpha seed stall; do
    dir=$out/$name
    counts=$(python3 "$here/make_case.py" --out "$dir" --scenario "$scenario" --slots "$slots" \
             --ksel "$ksel" --alpha "$alpha" --seed "$seed") \
        || { echo "FAIL $name: case generation"; failed=$((failed + 1)); continue; }
    read -r results segment0 segment1 <<< "$counts"
    "$out/obj/sim" +case="$dir" +scenario="$scenario" +results="$results" \
        +segment0="$segment0" +segment1="${segment1:-0}" +stall="$stall" \
        +verilator+rand+reset+2 +verilator+seed+"$seed" > "$dir/run.log" 2>&1
    status=$?
    if [ $status -eq 0 ] && grep -qx 'BENCH PASS' "$dir/run.log" \
            && ! grep -q 'BENCH FAIL\|ERROR\|%Error' "$dir/run.log"; then
        echo "PASS $name $(grep 'FIGURE slot_cycles\|FIGURE full_cycles' "$dir/run.log" | tr '\n' ' ')"
        passed=$((passed + 1))
    else
        echo "FAIL $name, see $dir/run.log"
        grep -m 8 'ERROR\|Error\|BENCH' "$dir/run.log"
        failed=$((failed + 1))
    fi
done <<'CASES'
k16 plain 3 3 32 1 0
k2_stalls plain 2 0 255 2 30
k4 plain 2 1 8 3 0
k8_stalls plain 2 2 64 4 10
framing framing 3 2 32 5 0
axi_reset axi_reset 3 1 48 6 0
core_reset core_reset 3 3 32 7 20
fifo_full full 2 2 64 9 80
CASES

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
