#!/usr/bin/env bash
# Four-state reset check of the RTL or a netlist: reset_xcheck.sh OUTPUT_FOLDER FILE...
set -u -o pipefail

out=${1:?usage: reset_xcheck.sh OUTPUT_FOLDER FILE...}
shift
[ $# -gt 0 ] || { echo "usage: reset_xcheck.sh OUTPUT_FOLDER FILE..."; exit 1; }
here=$(cd "$(dirname "$0")" && pwd)
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
command=${SIM_COMMAND:?SIM_COMMAND is not set, see tools/sim.mk}

for file in "$@"; do
    [ -s "$file" ] || { echo "FAIL reset xcheck: no file $file"; exit 1; }
done
mkdir -p "$out"
rm -f "$out/files.f" "$out/run.log"
out=$(realpath "$out")

# Kit models for the cells in the RTL and the netlist, then the design
sram=$kit/sg13g2_sram/verilog
{
    echo "+define+FUNCTIONAL"
    echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    echo "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
    echo "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
    echo "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
    realpath "$@"
    echo "$here/reset_xcheck_tb.sv"
} > "$out/files.f"

# Run
command=${command//@TOP@/reset_xcheck_tb}
command=${command//@FILES@/$out/files.f}
(cd "$out" && $command) > "$out/run.log" 2>&1
status=$?

# Verdict
grep -E '^(unknown|no (write|read) response|write to|read of|resets released)' "$out/run.log"
if [ $status -eq 0 ] && grep -qx 'RESET XCHECK PASS' "$out/run.log"; then
    echo "PASS reset xcheck $(basename "$out")"
    exit 0
fi
grep -m 5 -E 'ERROR|: error' "$out/run.log"
echo "FAIL reset xcheck $(basename "$out"), see $out/run.log"
exit 1
