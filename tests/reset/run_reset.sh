#!/bin/bash
# Four-state reset check in Icarus: run_reset.sh WORK_DIR SOURCE...

work=$1
shift
fail() {
  echo "FAIL reset: $*"
  exit 1
}

[ -n "$work" ] || fail "no work folder given"
[ $# -gt 0 ] || fail "no design sources given"
for source in "$@"; do
  [ -f "$source" ] || fail "missing source $source"
done
command -v iverilog > /dev/null && command -v vvp > /dev/null || fail "Icarus is not installed"
mkdir -p "$work" || fail "cannot make $work"

cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(
  "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v"
  "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$srams/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
for model in "${models[@]}"; do
  [ -f "$model" ] || fail "missing kit model $model"
done

bench=$(dirname "$0")/reset_tb.sv
iverilog -g2012 -s reset_tb -o "$work/reset.vvp" "$bench" "$@" "${models[@]}" > "$work/compile.log" 2>&1 \
  || { grep -v "sorry:" "$work/compile.log" | head -20; fail "compile errors, see $work/compile.log"; }

timeout 600 vvp -n "$work/reset.vvp" > "$work/sim.log" 2>&1
status=$?
grep -v "^PASS reset\|^FAIL reset\|\$finish called" "$work/sim.log"
[ $status -eq 0 ] || fail "simulation stopped with status $status"
result=$(grep "^PASS reset\|^FAIL reset" "$work/sim.log" | tail -1)
[ -n "$result" ] || fail "the simulation gave no result"
echo "$result"
[[ $result == PASS* ]]
