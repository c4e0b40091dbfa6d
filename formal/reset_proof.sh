#!/bin/bash
# Credit loop proof through a core reset
#
# Usage: reset_proof.sh MERGED_RTL
# Runs the proof on the base RTL at the real queue depth, on the base RTL with the DR-26 patch (which must fail
# with a one-cycle reset), on the patched RTL with resets of two cycles or more, and on the merged RTL at a queue
# depth of 4. Run from the repository root. Every proof must reach its expected result within its time limit.
set -uo pipefail

merged_rtl=$1
formal_build=build/formal
depth=$(sed -n -E 's/.*localparam int UPDATE_QUEUE_DEPTH = ([0-9]+);.*/\1/p' rtl/bpu_pkg.sv)
result=0
start=$(date +%s)

# Run one task and compare its status with the expected one
run_task() {
  local task=$1
  local expected=$2
  local task_start=$(date +%s)
  echo "reset-proof: $task, expecting $expected"
  (cd formal && timeout 600 sby -f -d "../$formal_build/$task/sby" reset_proof.sby "$task") > "$formal_build/$task/sby.log" 2>&1
  local status=$(sed -n -E 's/.*DONE \(([A-Z]+), rc=.*/\1/p' "$formal_build/$task/sby.log" | tail -1)
  grep -E "summary: (engine|successful|  failed)" "$formal_build/$task/sby.log" | sed 's/^.*summary: /  /' | head -4
  echo "reset-proof: $task ${status:-TIMEOUT} in $(( $(date +%s) - task_start )) s"
  if [ "${status:-TIMEOUT}" != "$expected" ]; then
    echo "reset-proof: $task should be $expected"
    result=1
    return 1
  fi
  return 0
}

# Prepare the formal copies
mkdir -p "$formal_build"
formal/prepare.sh rtl "$formal_build/base" "$depth" || exit 1
formal/prepare.sh rtl "$formal_build/dr26" "$depth" "$PWD/tests/cases/dr26_credit_register.patch" || exit 1
formal/prepare.sh "$merged_rtl" "$formal_build/merged" 4 || exit 1
mkdir -p "$formal_build/dr26_wide"

# Prove the released RTL at the real depth
run_task base PASS

# Require a counterexample with a one-cycle reset on the DR-26 patch
if run_task dr26 FAIL; then
  if ! formal/reset_trace.py "$formal_build/dr26/sby/engine_0/trace.vcd" "$depth"; then
    echo "reset-proof: the dr26 counterexample does not start from a one-cycle reset"
    result=1
  fi
fi

# Prove the DR-26 patch sound when every reset is two cycles or more
run_task dr26_wide PASS

# Prove the merged revision at a queue depth of 4
run_task merged PASS

echo "reset-proof: total $(( $(date +%s) - start )) s"
if [ "$result" = 0 ]; then
  echo "RESET PROOF PASS"
else
  echo "RESET PROOF FAIL"
fi
exit "$result"
