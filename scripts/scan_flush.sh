#!/usr/bin/env bash
# Scan flush of a netlist with stitched chains: scan_flush.sh OUTPUT_FOLDER NETLIST
set -u -o pipefail

chains=16
out=${1:?usage: scan_flush.sh OUTPUT_FOLDER NETLIST}
netlist=${2:?usage: scan_flush.sh OUTPUT_FOLDER NETLIST}
here=$(cd "$(dirname "$0")" && pwd)
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
command=${SIM_COMMAND:?SIM_COMMAND is not set, see tools/sim.mk}

fail() {
    echo "FAIL scan flush: $1"
    echo "0 passed, $chains failed"
    exit 1
}

[ -s "$netlist" ] || fail "no netlist $netlist"
netlist=$(realpath "$netlist")
mkdir -p "$out/models"
rm -f "$out"/models/* "$out/chains.txt" "$out/files.f" "$out/run.log"
out=$(realpath "$out")

# Cell models
# The flops are modelled from their Liberty functions, with nonblocking
# assignments, so that a zero-delay clock tree cannot make a flop take the new
# value of the flop before it. The clock gate has no function in the Liberty
# and has a model of its own.
liberty=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
yosys -q -l "$out/models/yosys.log" \
    -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $out/models/liberty_cells.v" \
    || fail "no cell models, see $out/models/yosys.log"
{ echo '`timescale 1ns / 1ps'; cat "$out/models/liberty_cells.v"; } > "$out/models/cells.v"

# Chains traced in the netlist
python3 "$here/scan_chains.py" --netlist "$netlist" --chains $chains > "$out/chains.txt"
trace_status=$?
[ "$(grep -c '^[0-9]' "$out/chains.txt")" -eq $chains ] || fail "trace wrote no chain list, see $out/chains.txt"
plusargs=$(awk '/^[0-9]/ { printf "+length_%d=%d +inverted_%d=%d ", $1, $2, $1, $3 }' "$out/chains.txt")

# Shift
sram=$kit/sg13g2_sram/verilog
cat > "$out/files.f" <<EOF
+define+FUNCTIONAL
$out/models/cells.v
$here/sg13g2_slgcp_1.sv
$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v
$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v
$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v
$netlist
$here/scan_flush_tb.sv
EOF
command=${command//@TOP@/scan_flush_tb}
command=${command//@FILES@/$out/files.f}
(cd "$out" && $command $plusargs) > "$out/run.log" 2>&1
run_status=$?

# Verdict
grep -E '^(PASS|FAIL) chain' "$out/run.log"
grep -v ' ok$' "$out/chains.txt" | sed -E 's/^([0-9]+) [0-9]+ [01] /FAIL trace of chain \1: /; s/^# /FAIL trace: /'
passed=$(grep -c '^PASS chain' "$out/run.log")
if [ $run_status -ne 0 ] || ! grep -qx 'SCAN FLUSH PASS' "$out/run.log"; then
    grep -m 5 -E 'ERROR|: error' "$out/run.log"
    echo "see $out/run.log"
fi
echo "$passed passed, $((chains - passed)) failed"
[ $run_status -eq 0 ] && [ $trace_status -eq 0 ] && [ "$passed" -eq $chains ] && grep -qx 'SCAN FLUSH PASS' "$out/run.log"
