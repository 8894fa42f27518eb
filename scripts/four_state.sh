#!/bin/bash
# usage: scripts/four_state.sh [netlist] [build folder], from the project root
# A four-state simulation of the synthesized netlist with the kit's cell and SRAM models: no control output may be
# unknown once reset has acted. The netlist is used because Icarus does not read all of the RTL's SystemVerilog.
set -u

netlist=${1:-build/gain_optimizer/1_synth.v}
build=${2:-build/checks/four_state}

fail() {
  echo "FAIL four_state: $*"
  exit 1
}

command -v iverilog > /dev/null || fail "iverilog not found"
command -v vvp > /dev/null || fail "vvp not found"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

models=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
)
for file in tb/four_state_tb.sv "$netlist" "${models[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done

mkdir -p "$build"
if ! iverilog -g2012 -DFUNCTIONAL -s four_state_tb -o "$build/four_state.vvp" \
  tb/four_state_tb.sv "$netlist" "${models[@]}" > "$build/compile.log" 2>&1; then
  grep -v "$kit" "$build/compile.log" | grep -E "error|sorry|I give up" | head -n 20
  fail "Icarus cannot compile the netlist, see $build/compile.log"
fi

timeout 600 vvp -n "$build/four_state.vvp" > "$build/simulation.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "simulation timed out after 600 s"
grep "^FAIL" "$build/simulation.log"
[ $status -eq 0 ] || fail "vvp exited with $status, see $build/simulation.log"
grep -q "^FAIL" "$build/simulation.log" && exit 1
grep "^PASS four_state" "$build/simulation.log" || fail "no verdict in $build/simulation.log"
