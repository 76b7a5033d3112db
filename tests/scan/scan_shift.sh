#!/bin/bash
# Scan shift of a stitched netlist in Verilator: scan_shift.sh NETLIST CHAIN_REPORT WORK_DIR

netlist=$1
report=$2
work=$3
fail() {
  echo "FAIL scan shift: $*"
  exit 1
}

[ -n "$work" ] || fail "usage: scan_shift.sh NETLIST CHAIN_REPORT WORK_DIR"
[ -f "$netlist" ] || fail "missing netlist $netlist"
[ -f "$report" ] || fail "missing chain report $report"
for tool in yosys verilator; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
mkdir -p "$work" || fail "cannot make $work"

# chain lengths from the report
lengths=$(awk '
  function reject(message) { print message; bad = 1; exit 1 }
  /^#/ || NF == 0 { next }
  $1 == "off_chain" && NF == 3 { next }
  $1 == "chain" && NF == 6 && $2 ~ /^[0-9]+$/ && $4 ~ /^[0-9]+$/ && $4 > 0 {
    if (seen[$2]++) reject("chain " $2 " is listed twice")
    if ($3 != ($2 == 15 ? "fabric" : "core")) reject("chain " $2 " is in the " $3 " domain")
    out = out sprintf(" +length%d=%d", $2, $4)
    next
  }
  { reject("unparsed line " NR ": " $0) }
  END {
    if (bad) exit 1
    for (chain = 0; chain < 16; chain++) if (!seen[chain]) { print "chain " chain " is missing"; exit 1 }
    print out
  }' "$report") || fail "$report: $lengths"

# Cells come from the slow Liberty, which leaves the clock gates to a model of our own. The
# kit's Verilog models drive their flops through delayed copies of the pins, which Verilator
# leaves undriven.
liberty=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
yosys -q -p "read_liberty -ignore_miss_func $liberty; delete sg13g2_slgcp_1 sg13g2_lgcp_1; write_verilog -noattr $work/cells.v" \
  > "$work/cells.log" 2>&1 || fail "cell models from $liberty, see $work/cells.log"

here=$(dirname "$0")
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
rm -rf "$work/obj"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --top-module scan_shift_tb \
  -Mdir "$work/obj" "$here/scan_shift_tb.sv" "$netlist" "$work/cells.v" "$here/clock_gate_cells.v" \
  "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$srams/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" > "$work/build.log" 2>&1 \
  || { grep "%Error" "$work/build.log" | head -20; fail "Verilator build, see $work/build.log"; }

timeout 600 "$work/obj/Vscan_shift_tb" $lengths > "$work/sim.log" 2>&1
status=$?
grep "^chain" "$work/sim.log"
[ $status -eq 0 ] || fail "simulation stopped with status $status"
result=$(grep "^PASS scan shift\|^FAIL scan shift" "$work/sim.log" | tail -1)
[ -n "$result" ] || fail "the simulation gave no result"
echo "$result"
[[ $result == PASS* ]]
