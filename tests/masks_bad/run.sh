#!/bin/bash
# Faults that the mask comparison must refuse: an M6 shape added, and a cell moved by one site

set -u
base=$1
changed=$2
platform=$3
work=$4
mkdir -p "$work"

caught=0
for fault in m6 move; do
  echo "masks_bad: planting $fault"
  klayout -zz -r tests/masks_bad/plant.py -rd source="$changed" -rd target="$work/$fault.gds" -rd fault=$fault || exit 1
  if klayout -zz -r scripts/compare_masks.py -rd base="$base" -rd changed="$work/$fault.gds" -rd platform="$platform" \
    -rd threads=4 -rd report="$work/$fault.rst" > "$work/$fault.log" 2>&1; then
    echo "masks_bad: $fault passed the comparison, see $work/$fault.log"
  else
    echo "masks_bad: $fault refused"
    grep -i "fail" "$work/$fault.log" | head -3
    caught=$((caught + 1))
  fi
done
echo "masks_bad: $caught of 2 faults refused"
[ "$caught" -eq 2 ]
