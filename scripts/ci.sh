#!/bin/bash
# the landing checks, each counted; the last line is the pass and fail count
cd "$(dirname "$0")/.."
THREADS="${THREADS:-8}"
BUILD="${BUILD:-build/gain_optimizer}"
CONFIG=signoff/gain_optimizer.toml
passed=0
failed=0
names=()

step() {
  local name="$1"
  shift
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "--- $name: pass"
  else
    failed=$((failed + 1))
    names+=("$name")
    echo "--- $name: FAIL"
  fi
}

verdict() {
  # signoff exits 0 on PARTIAL and OPEN as well, so its last line is read too
  local log="$1"
  shift
  "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && tail -n 1 "$log" | grep -Eq "SIGNOFF (PASS|PARTIAL|OPEN)"
}

tools() {
  local missing=0
  for tool in signoff yosys openroad verilator iverilog python3 tclsh; do
    command -v "$tool" > /dev/null || { echo "missing tool: $tool"; missing=1; }
  done
  [ -n "${PDK_ROOT:-}" ] && [ -d "$PDK_ROOT/ihp-sg13g2" ] || { echo "missing kit: \$PDK_ROOT/ihp-sg13g2"; missing=1; }
  [ "$missing" -eq 0 ]
}

mkdir -p build/ci
step tools tools
step cases make cases-check
step fit-accuracy python3 model/check_fit.py
step split-nets make split-nets-test
step function verdict build/ci/function.log signoff run "$CONFIG" --only lock,design,bench,coverage,mutants
step status-k24 make status-k24 THREADS="$THREADS"
step status-k24-bad make status-k24-bad THREADS="$THREADS"
step place make ci-place THREADS="$THREADS" BUILD="$BUILD"
step spare-list make spare-list SPARE_LIST_DB="$BUILD/3_1_place_gp.odb" METAL_SPARES="$BUILD/spare_cells.tsv"
step metal-patch-bad make metal-patch-bad METAL_SPARES="$BUILD/spare_cells.tsv"
step four-state make four-state BUILD="$BUILD"
step four-state-bad make four-state-bad BUILD="$BUILD"
step early verdict build/ci/early.log signoff run "$CONFIG" --early "$BUILD/3_1_place_gp.odb"
step floorplan-bad make floorplan-check-bad THREADS="$THREADS" BUILD="$BUILD"
step electrical make extracted-electrical THREADS="$THREADS"
step electrical-bad make extracted-electrical-bad THREADS="$THREADS"

for name in "${names[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
