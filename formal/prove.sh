#!/bin/bash
# usage: formal/prove.sh FOLDER TASK [MUTANT]
# Runs one task of formal/FOLDER/proof.sby in build/proof/FOLDER/TASK. The proof task must end PASS, and the bad task
# must end FAIL with a counterexample trace. Anything else, a time-out or an unknown result included, fails.
set -u

folder=$1
task=$2
mutant=${3:--}
root=$(pwd)
build=build/proof/$folder
mkdir -p "$build"

if [ "$mutant" != "-" ]; then
  copy=$build/mutant
  [ "$task" = bad ] && copy=$build/bad_mutant
  rm -rf "$copy"
  python3 formal/mutate.py "$mutant" --out "$copy" > "$build/${task}_mutate.log" || { cat "$build/${task}_mutate.log"; exit 1; }
fi

start=$(date +%s)
PROOF_ROOT=$root sby -f -d "$build/$task" "formal/$folder/proof.sby" "$task" > "$build/$task.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
done_line=$(grep -o "DONE (.*)" "$build/$task.log" | tail -n 1)

if [ "$task" = bad ]; then
  trace=$(ls "$build/$task"/engine_*/trace*.vcd 2>/dev/null | head -n 1)
  if [ $status -eq 0 ] && [ "$done_line" = "DONE (FAIL, rc=0)" ] && [ -n "$trace" ]; then
    echo "PASS $folder bad: counterexample found, $seconds s, $trace"
    exit 0
  fi
  echo "FAIL $folder bad: no counterexample ($done_line), $seconds s, see $build/$task.log"
  exit 1
fi

if [ $status -eq 0 ] && [ "$done_line" = "DONE (PASS, rc=0)" ]; then
  echo "PASS $folder proof: proved, $seconds s"
  exit 0
fi
echo "FAIL $folder proof: $done_line, $seconds s, see $build/$task.log"
exit 1
