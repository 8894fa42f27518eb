#!/bin/bash
# usage: scripts/knots_bench.sh KNOTS CASE [build folder] [RTL file ...], from the project root
# The locked bench on the RTL built with DEPTH_KNOTS = KNOTS, run on tests/cases/CASE.hex. The bench instantiates
# gain_optimizer without a parameter and Verilator sets only the top's, so the build compiles a copy of the RTL whose
# gain_optimizer.sv takes KNOTS as its default. An RTL file given after the build folder replaces the one of its name.
set -u

knots=${1:-}
case_name=${2:-}
build=${3:-build/checks/knots_bench}
shift $(($# < 3 ? $# : 3))
threads=${THREADS:-8}

fail() {
  echo "FAIL knots_bench: $*"
  exit 1
}

[[ $knots =~ ^[0-9]+$ ]] && [ "$knots" -ge 12 ] && [ "$knots" -le 24 ] || fail "KNOTS must be 12 to 24, not '$knots'"
[ -n "$case_name" ] && [ -f "tests/cases/$case_name.hex" ] || fail "no case tests/cases/$case_name.hex"
for tool in verilator python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

models=(
  "$kit/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$kit/RM_IHPSG13_1P_256x16_c2_bm_bist.v"
  "$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  tb/unit/kit_cells.sv
)
for file in tb/gain_optimizer_tb.sv "${models[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done

rm -rf "$build"
mkdir -p "$build/rtl"

# the design's own files, copied
python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > "$build/files.txt" ||
  fail "cannot read the file list of design.json"
files=()
while read -r file; do
  cp "$file" "$build/rtl/" || fail "cannot copy $file"
  files+=("$build/rtl/$(basename "$file")")
done < "$build/files.txt"
for file in "$@"; do
  [ -f "$build/rtl/$(basename "$file")" ] || fail "$file replaces no file of the design"
  cp "$file" "$build/rtl/" || fail "cannot copy $file"
  echo "replaced $(basename "$file") by $file"
done

top=$build/rtl/gain_optimizer.sv
[ "$(grep -c "^  parameter int DEPTH_KNOTS = [0-9]*$" "$top")" -eq 1 ] ||
  fail "no single DEPTH_KNOTS default in $top"
sed -i "s/^  parameter int DEPTH_KNOTS = [0-9]*$/  parameter int DEPTH_KNOTS = $knots/" "$top"
grep -q "^  parameter int DEPTH_KNOTS = $knots$" "$top" || fail "DEPTH_KNOTS not set in $top"

echo "building the bench at DEPTH_KNOTS = $knots"
timeout 1800 verilator --binary --timing --timescale 1ns/1ps -j "$threads" --threads 1 -Wno-fatal -Wno-lint \
  -Wno-style -DFUNCTIONAL --top-module gain_optimizer_tb --Mdir "$build/obj" \
  "${models[@]}" "${files[@]}" tb/gain_optimizer_tb.sv > "$build/verilator.log" 2>&1 ||
  fail "Verilator cannot build the bench, see $build/verilator.log"

timeout 600 "$build/obj/Vgain_optimizer_tb" "+case=$case_name" > "$build/simulation.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "simulation timed out after 600 s"
grep -E "^(MISMATCH|BENCH|$case_name:)" "$build/simulation.log"
[ $status -eq 0 ] || fail "simulation exited with $status, see $build/simulation.log"
grep -q "^BENCH FAIL" "$build/simulation.log" && fail "$case_name failed at DEPTH_KNOTS = $knots"
grep -q "%Error" "$build/simulation.log" && fail "an error or a failed assertion, see $build/simulation.log"
[ "$(grep -E "^(BENCH|FIGURE|$case_name:)" "$build/simulation.log" | tail -n 1)" = "BENCH PASS" ] ||
  fail "no verdict in $build/simulation.log"
echo "PASS knots_bench: $case_name at DEPTH_KNOTS = $knots"
