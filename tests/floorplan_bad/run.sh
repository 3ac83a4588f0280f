#!/bin/bash
# Floorplan check on planted scan and pin faults

set -u
cd "$(dirname "$0")/../.."

placed=${1:?usage: run.sh PLACED_DEF FLOORPLAN_REPORT [BUILD]}
report=${2:?usage: run.sh PLACED_DEF FLOORPLAN_REPORT [BUILD]}
build=${3:-build/flow/floorplan_bad}
layout=${LAYOUT:?LAYOUT is not set, take it from the make include}
platform=${PLATFORM_DIR:?PLATFORM_DIR is not set}
level=${FLOW_LEVEL:?FLOW_LEVEL is not set, name the level that the layout belongs to}
mkdir -p "$build"

# Flops off a chain and off scan_en, then a spare flop on a chain, on scan_en and on a clock, then a register
# port's pin outside its range, each with the check that must fail and what it must name. The spare faults need
# a spare flop in the layout.
faults=(
  "off-chain|^FAIL scan_chains: .* scan flops on chains"
  "off-enable|^FAIL scan_swap: [0-9]+ scan flops"
  "spare-chain|^FAIL spare_flops: .* on scan_in"
  "spare-enable|^FAIL spare_flops: .* on scan_en"
  "spare-clock|^FAIL spare_flops: .* clocked by clk_"
  "pin-range|^FAIL pin_sides: [0-9]+ ports reg_[^ ]* at [0-9.]+ um on [a-z]+, outside"
)
caught=0
missed=0
for entry in "${faults[@]}"; do
  fault=${entry%%|*}
  expected=${entry#*|}
  bad=$build/$fault.def
  echo "faults: $fault on $level"
  rm -f "$bad"
  FLOW_LEVEL=$level PLATFORM_DIR=$platform PLACED_DEF=$placed BAD_DEF=$bad FAULT=$fault $layout tests/floorplan_bad/plant.tcl \
    > "$build/plant_$fault.log" 2>&1
  if [ $? -ne 0 ] || [ ! -s "$bad" ]; then
    missed=$((missed + 1))
    echo "faults: $fault NOT PLANTED, see $build/plant_$fault.log"
    continue
  fi
  grep "^plant:" "$build/plant_$fault.log"

  # Only the expected failure counts, since a check that could not run also fails
  FLOW_LEVEL=$level PLATFORM_DIR=$platform PLACED_DEF=$bad FLOORPLAN_REPORT=$report $layout scripts/check_floorplan.tcl \
    > "$build/check_$fault.log" 2>&1
  status=$?
  if [ "$status" -eq 1 ] && grep -Eq "$expected" "$build/check_$fault.log" && ! grep -q "could not run" "$build/check_$fault.log"; then
    caught=$((caught + 1))
    grep "^FAIL" "$build/check_$fault.log"
  else
    missed=$((missed + 1))
    echo "faults: $fault NOT CAUGHT, status $status, see $build/check_$fault.log"
  fi
done
echo "$caught caught, $missed missed"
[ "$missed" -eq 0 ]
