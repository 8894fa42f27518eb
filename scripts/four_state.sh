#!/bin/bash
# usage: scripts/four_state.sh [RTL folder] [build folder], from the project root
set -u

rtl=${1:-rtl}
build=${2:-build/checks/four_state}

fail() {
  echo "FAIL four_state: $*"
  exit 1
}

command -v iverilog > /dev/null || fail "iverilog not found"
command -v vvp > /dev/null || fail "vvp not found"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') ||
  fail "cannot read the RTL file list from design.json"
sources=()
for file in $files; do
  sources+=("$rtl/${file#rtl/}")
done

# kit models for the SRAMs, the clock gate and the clock multiplexer
models=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
)
for file in tb/four_state_tb.sv "${sources[@]}" "${models[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done

mkdir -p "$build"
if ! iverilog -g2012 -DFUNCTIONAL -s four_state_tb -o "$build/four_state.vvp" \
  tb/four_state_tb.sv "${sources[@]}" "${models[@]}" > "$build/compile.log" 2>&1; then
  # the kit's cell models give many harmless notes on their timing paths
  grep -v "$kit" "$build/compile.log" | grep -E "error|sorry: packed|I give up" | head -n 20
  fail "Icarus cannot compile the RTL, see $build/compile.log"
fi

timeout 300 vvp -n "$build/four_state.vvp" > "$build/simulation.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "simulation timed out after 300 s"
grep "^FAIL" "$build/simulation.log"
[ $status -eq 0 ] || fail "vvp exited with $status, see $build/simulation.log"
grep -q "^FAIL" "$build/simulation.log" && exit 1
grep "^PASS four_state" "$build/simulation.log" || fail "no verdict in $build/simulation.log"
