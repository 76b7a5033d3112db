#!/bin/bash
# One run of the testbench on RTL in Verilator: run_bench.sh WORK_DIR PLUSARG...

work=$1
shift
fail() {
  echo "FAIL bench: $*"
  exit 1
}

[ -n "$work" ] || fail "no work folder given"
[ $# -gt 0 ] || fail "no plusargs given"
for tool in python3 yosys verilator; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
mkdir -p "$work" || fail "cannot make $work"

# sources and the first clock's period
sources=$(python3 -c '
import json
design = json.load(open("design.json"))
print(" ".join(design["files"] + design["bench"]["files"]))
print(design["clocks"][0]["period_ns"])') || fail "cannot read design.json"
period=$(echo "$sources" | tail -1)
sources=$(echo "$sources" | head -1)
for source in $sources; do
  [ -f "$source" ] || fail "missing source $source"
done

srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(
  "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$srams/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
for model in "${models[@]}"; do
  [ -f "$model" ] || fail "missing kit model $model"
done

# Cell models come from Liberty, as in the scan shift check, and the clock gate from our own model
liberty=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
yosys -q -p "read_liberty -ignore_miss_func $liberty; delete sg13g2_slgcp_1 sg13g2_lgcp_1; write_verilog -noattr $work/cells.v" \
  > "$work/cells.log" 2>&1 || fail "cell models from $liberty, see $work/cells.log"

rm -rf "$work/obj"
verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --top-module congaree_ice_tb -Mdir "$work/obj" \
  "${models[@]}" "$work/cells.v" tests/scan/clock_gate_cells.v $sources > "$work/build.log" 2>&1 \
  || { grep "%Error" "$work/build.log" | head -20; fail "Verilator build, see $work/build.log"; }

timeout 300 "$work/obj/Vcongaree_ice_tb" "$@" +period_ns=$period > "$work/sim.log" 2>&1
status=$?
grep "^BENCH\|^congaree_ice_tb" "$work/sim.log"
[ $status -eq 0 ] || fail "simulation stopped with status $status"
result=$(grep -v "^- \|^\s*$" "$work/sim.log" | tail -1)
[ "$result" = "BENCH PASS" ] || fail "the run did not end in BENCH PASS"
