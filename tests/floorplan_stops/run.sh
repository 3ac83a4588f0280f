#!/bin/bash
# Floorplan stops of the derivative on bad settings

set -u
cd "$(dirname "$0")/../.."

netlist=${1:?usage: run.sh SYNTH_NETLIST [BUILD]}
build=${2:-build/gmp_mapper_ns/floorplan_stops}
layout=${LAYOUT:?LAYOUT is not set, take it from the make include}
platform=${PLATFORM_DIR:?PLATFORM_DIR is not set}
mkdir -p "$build"

# Each case: name, the settings that override the level's, and the stop that the floorplan must give
cases=(
  "band-short|set tiles_per_column 8|band north of the bank is .* under the 43.32 um"
  "control-in-band|set deskew_ctrl_scope {}|core side takes .* above 0.70"
  "band-without-slot|set core_side_regions band|core side takes .* in band, a density of .* above 0.70"
)

# The level's own settings first, which must pass
run_floorplan() {
  FLOW_LEVEL=gmp_mapper_ns FLOORPLAN_OVERRIDES=$2 PLATFORM_DIR=$platform NUM_THREADS=1 SDC_FILE=constraints/func.sdc \
    STAGE_INPUT=$netlist STAGE_OUTPUT=$build/$1/2_floorplan.odb $layout flow/floorplan.tcl > "$build/$1.log" 2>&1
}
mkdir -p "$build/good"
echo "stops: good"
if ! run_floorplan good ""; then
  echo "stops: the level's own settings STOPPED, see $build/good.log"
  exit 1
fi

caught=0
missed=0
for entry in "${cases[@]}"; do
  IFS='|' read -r name setting expected <<< "$entry"
  echo "stops: $name ($setting)"
  mkdir -p "$build/$name"
  echo "$setting" > "$build/$name.tcl"
  run_floorplan "$name" "$build/$name.tcl"
  status=$?
  if [ "$status" -ne 0 ] && grep -Eq "$expected" "$build/$name.log"; then
    caught=$((caught + 1))
    grep -m1 -E "$expected" "$build/$name.log"
  else
    missed=$((missed + 1))
    echo "stops: $name NOT STOPPED as expected, status $status, see $build/$name.log"
  fi
done
echo "stops: $caught caught, $missed missed"
[ "$missed" -eq 0 ]
