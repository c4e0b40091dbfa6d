#!/usr/bin/env bash
# Stage-by-stage comparison of two builds of a level
set -uo pipefail

if [ $# -ne 3 ]; then
  echo "usage: $0 LEVEL BUILD_DIR OTHER_BUILD_DIR" >&2
  exit 2
fi
level=$1
first=$2/$level
second=$3/$level

# Results in flow order, each with the hash of the inputs that built it
results="vars.key 1_synth.v 2_1_floorplan.odb 2_2_pins.odb 2_3_macros.odb 2_4_taps.odb 2_5_pdn.odb 2_floorplan.odb
  3_1_global_place.odb 3_2_stitch.odb 3_3_repair.odb 3_place.odb 4_cts.odb 5_1_global_route.odb 5_2_detail_route.odb
  5_3_eco.odb 5_route.odb 6_final.odb"

status=0
first_difference=""
echo "comparing $level: $first against $second"
for result in $results; do
  for dir in "$first" "$second"; do
    if [ ! -f "$dir/$result" ] || [ ! -f "$dir/$result.hash" ]; then
      echo "COMPARE FAIL $dir/$result or its hash is missing"
      exit 1
    fi
  done

  # Compare the inputs' hashes and the bytes of the result
  if cmp -s "$first/$result.hash" "$second/$result.hash"; then
    inputs=equal
  else
    inputs=different
  fi
  if cmp -s "$first/$result" "$second/$result"; then
    echo "  $result: equal (inputs $inputs)"
  else
    echo "  $result: DIFFERENT (inputs $inputs)"
    status=1
    if [ -z "$first_difference" ]; then
      first_difference="$result with $inputs inputs"
    fi
  fi
done

if [ $status -eq 0 ]; then
  echo "COMPARE PASS $level: every stage's result is equal"
else
  echo "COMPARE FAIL $level: first difference at $first_difference"
fi
exit $status
