#!/usr/bin/env bash
# Gate-level run of one workload slot and an idle window: idle_check.sh OUTPUT_FOLDER NETLIST
set -u -o pipefail

out=${1:?usage: idle_check.sh OUTPUT_FOLDER NETLIST}
netlist=${2:?usage: idle_check.sh OUTPUT_FOLDER NETLIST}
here=$(cd "$(dirname "$0")" && pwd)
cases=$(cd "$here/../tests/cases" && pwd)
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
command=${SIM_COMMAND:?SIM_COMMAND is not set, see tools/sim.mk}

fail() {
    echo "FAIL idle check: $1"
    exit 1
}

[ -s "$netlist" ] || fail "no netlist $netlist"
netlist=$(realpath "$netlist")
mkdir -p "$out/models"
rm -f "$out"/models/* "$out/files.f" "$out/run.log" "$out/idle.vcd"
out=$(realpath "$out")

# Cell models, as for the scan flush: flops from their Liberty functions with
# nonblocking assignments, and the clock gate from its own model
liberty=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
yosys -q -l "$out/models/yosys.log" \
    -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $out/models/liberty_cells.v" \
    || fail "no cell models, see $out/models/yosys.log"
{ echo '`timescale 1ns / 1ps'; cat "$out/models/liberty_cells.v"; } > "$out/models/cells.v"

# Run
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
$here/idle_check_tb.sv
EOF
command=${command//@TOP@/idle_check_tb}
command=${command//@FILES@/$out/files.f}
(cd "$out" && $command +samples="$cases/samples.hex" +codes="$cases/codes.hex" +vcd="$out/idle.vcd") \
    > "$out/run.log" 2>&1
status=$?

grep -E "^(FAIL|slot sent|last result|idle window)" "$out/run.log"
if [ $status -ne 0 ] || ! grep -qx 'IDLE RUN DONE' "$out/run.log"; then
    grep -m 5 -E 'ERROR|: error|[Ff]atal' "$out/run.log"
    fail "the run did not finish, see $out/run.log"
fi
[ -s "$out/idle.vcd" ] || fail "no dump of the idle window"
echo "idle run done, see $out/run.log"
