#!/bin/bash
# Credit loop proof through a core reset
#
# Usage: reset_proof.sh MERGED_RTL
# Runs the proof on the base RTL at the real queue depth, on the base RTL with the DR-26 patch (which must fail
# with a one-cycle reset), on the patched RTL with resets of two cycles or more, and on the merged RTL at the real
# depth, after a proof of the merged queue's last flags that the merged proof takes as given. Run from the
# repository root. Every proof must reach its expected result within its time limit.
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
  (cd formal && timeout 600 sby -j 2 -f -d "../$formal_build/$task/sby" reset_proof.sby "$task") > "$formal_build/$task/sby.log" 2>&1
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
formal/prepare.sh "$merged_rtl" "$formal_build/merged" "$depth" || exit 1
mkdir -p "$formal_build/dr26_wide" "$formal_build/queue"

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

# Prove the merged queue's last flags, which the merged proof takes as given
run_task queue PASS

# Prove the merged revision one half a task, four tasks at a time.
# Each task is reset_proof.sby's merged task with half 20 replaced by the half to check.
run_half() {
  local half=$1
  local bank=$(( half / 8 ))
  local table=$(( half % 8 / 2 ))
  local side=$(( half % 2 ))
  local directory="$formal_build/merged_halves/$half"
  mkdir -p "$directory"
  sed -e "s/CHECK_HALF=20/CHECK_HALF=$half/" -e "s/u_bank2\.g_table?2?\.g_half?0?/u_bank$bank.g_table?$table?.g_half?$side?/g" \
    formal/reset_proof.sby | (cd formal && timeout 600 sby -j 1 -f -d "../$directory/sby" -T merged) > "$directory/sby.log" 2>&1
  local status=$(sed -n -E 's/.*DONE \(([A-Z]+), rc=.*/\1/p' "$directory/sby.log" | tail -1)
  echo "${status:-TIMEOUT}" > "$directory/status"
}

echo "reset-proof: merged, 32 halves, expecting PASS"
merged_start=$(date +%s)
rm -rf "$formal_build/merged_halves"
for half in $(seq 0 31); do
  run_half "$half" &
  while [ "$(jobs -rp | wc -l)" -ge 4 ]; do
    wait -n
  done
done
wait
failed_halves=""
for half in $(seq 0 31); do
  if [ "$(cat "$formal_build/merged_halves/$half/status" 2>/dev/null)" != PASS ]; then
    failed_halves="$failed_halves $half"
  fi
done
if [ -n "$failed_halves" ]; then
  echo "reset-proof: merged FAIL in $(( $(date +%s) - merged_start )) s, halves not proven:$failed_halves"
  result=1
else
  echo "reset-proof: merged PASS in $(( $(date +%s) - merged_start )) s"
fi

echo "reset-proof: total $(( $(date +%s) - start )) s"
if [ "$result" = 0 ]; then
  echo "RESET PROOF PASS"
else
  echo "RESET PROOF FAIL"
fi
exit "$result"
