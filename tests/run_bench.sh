#!/usr/bin/env bash
# Build the testbench in Verilator and run it once for each plusargs entry, as sign-off does.
# Usage: tests/run_bench.sh [PLUSARGS ...]   (each argument is one run, e.g. "+test=stalls +seed=2")
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${BENCH_BUILD:-$root/build/bench/verilator}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
threads=${BENCH_THREADS:-3}

# Files, top, runs and the first clock's period come from design.json
mapfile -t rtl < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["files"]]')
mapfile -t bench < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["bench"]["files"]]')
top=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
if [ $# -gt 0 ]; then
    runs=("$@")
else
    mapfile -t runs < <(python3 -c 'import json; [print(p) for p in json.load(open("design.json"))["bench"]["plusargs"]]')
fi
if [ ${#rtl[@]} -eq 0 ] || [ ${#bench[@]} -eq 0 ] || [ ${#runs[@]} -eq 0 ]; then
    echo "design.json names no RTL, bench files or runs"
    echo "0 passed, 1 failed"
    exit 1
fi

# Kit models: the SRAM macros and the standard cells for the clock gate
models=(
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
)

mkdir -p "$build"
echo "building $top"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL --output-split 20000 \
        --top-module "$top" -Mdir "$build" -j "$threads" \
        "${models[@]}" "${rtl[@]}" "${bench[@]}" > "$build/build.log" 2>&1; then
    grep -E '%Error' "$build/build.log" | head -20
    echo "0 passed, ${#runs[@]} failed"
    exit 1
fi

passed=0
failed=0
total_start=$(date +%s.%N)
for plusargs in "${runs[@]}"; do
    name=$(echo "$plusargs" | sed -e 's/^+//' -e 's/ +/,/g')
    log="$build/run_${name//[^A-Za-z0-9_=,]/_}.log"
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    "$build/V$top" $plusargs "+period_ns=$period" > "$log" 2>&1
    status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    # Verilator's own closing lines start with "- "
    last=$(grep -v '^- ' "$log" | tail -n 1)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] \
            && ! grep -qE 'BENCH FAIL|%Error|Assertion failed|\$error' "$log"; then
        passed=$((passed + 1))
        result=pass
    else
        failed=$((failed + 1))
        result=FAIL
    fi
    printf '%-28s %s %6.2f s  %s\n' "$name" "$result" "$seconds" \
        "$(grep -E '^FIGURE' "$log" | tr '\n' ' ')"
    if [ "$result" = FAIL ]; then
        grep -E 'BENCH FAIL|%Error|Assertion|error' "$log" | head -5 | sed 's/^/    /'
    fi
done
printf 'all runs: %.1f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
