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
first_bytes=""
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
echo "comparing $level: $first against $second"
for result in $results; do
  # vars.key is written beside vars.tcl, under its hash
  hash_file=$result.hash
  if [ "$result" = vars.key ]; then
    hash_file=vars.tcl.hash
  fi
  for dir in "$first" "$second"; do
    if [ ! -f "$dir/$result" ] || [ ! -f "$dir/$hash_file" ]; then
      echo "COMPARE FAIL $dir/$result or its hash is missing"
      exit 1
    fi
  done

  # Compare the inputs' hashes and the bytes of the result
  if cmp -s "$first/$hash_file" "$second/$hash_file"; then
    inputs=equal
  else
    inputs=different
  fi
  if cmp -s "$first/$result" "$second/$result"; then
    echo "  $result: equal (inputs $inputs)"
    continue
  fi
  if [ -z "$first_bytes" ]; then
    first_bytes="$result with $inputs inputs"
  fi

  # Compare the content of databases whose bytes differ: DEF, guides and access points by place
  if [[ $result == *.odb ]]; then
    for side in first second; do
      dir=${!side}
      openroad -python -no_init -exit scripts/odb_content.py "$dir/$result" 2>&1 | grep -E "^(def|guides|access points) " \
        > "$scratch/$side.txt"
    done
    if [ "$(wc -l < "$scratch/first.txt")" -ne 3 ] || [ "$(wc -l < "$scratch/second.txt")" -ne 3 ]; then
      echo "COMPARE FAIL the content of $result could not be read"
      exit 1
    fi
    if cmp -s "$scratch/first.txt" "$scratch/second.txt"; then
      echo "  $result: bytes differ, DEF, guides and access points equal (inputs $inputs)"
      continue
    fi
    diff "$scratch/first.txt" "$scratch/second.txt" | sed 's/^/    /'
  fi
  echo "  $result: DIFFERENT (inputs $inputs)"
  status=1
  if [ -z "$first_difference" ]; then
    first_difference="$result with $inputs inputs"
  fi
done

if [ $status -ne 0 ]; then
  echo "COMPARE FAIL $level: first difference at $first_difference"
elif [ -n "$first_bytes" ]; then
  echo "COMPARE PASS $level: every stage's result is equal in content, bytes first differ at $first_bytes"
else
  echo "COMPARE PASS $level: every stage's result is equal"
fi
exit $status
