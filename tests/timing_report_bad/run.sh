#!/bin/bash
# Timing report limits on bad copies of the final database

set -u
cd "$(dirname "$0")/../.."

database=${1:-build/backend/final/gmp_mapper.odb}
build=${2:-build/backend/timing_bad}
threads=${THREADS:-4}
mkdir -p "$build"
if [ ! -r "$database" ]; then
  echo "bad: no database $database"
  exit 1
fi
layout=$(make -s --no-print-directory --eval='print-layout: ; @echo $(LAYOUT)' print-layout)
platform=$(make -s --no-print-directory --eval='print-platform: ; @echo $(PLATFORM_DIR)' print-platform)

caught=0
missed=0

# Limits that each bad copy must fail
expected_trees() {
  for clock in clk_core clk_rx clk_reg; do
    for corner in SS TT FF; do
      echo "clock skew func $clock $corner"
    done
    echo "insertion delay $clock port registers SS"
  done
  for mode in func shift capture; do
    for corner in SS TT FF; do
      [ "$mode" = func ] || echo "clock skew $mode all trees $corner"
      echo "hold slack $mode $corner"
    done
  done
}

expected_outline() {
  echo "starting utilization"
  echo "outline ratio of core width to height"
  echo "routed standard cells"
}

# Check that each expected limit failed, and print it
check_fails() {
  report=$1
  while read -r name; do
    line=$(grep -m1 "^FAIL $name " "$report")
    if [ -n "$line" ]; then
      caught=$((caught + 1))
      echo "bad:   $line"
    else
      missed=$((missed + 1))
      echo "bad:   NOT CAUGHT: $name ($(grep -m1 "^PASS $name " "$report" || echo no such line))"
    fi
  done
}

# Plant each fault in a copy and run the real report on it. A figure that is not computed would fail its
# limit for the wrong reason, so such a report counts as a miss here.
for fault in trees outline; do
  bad=$build/$fault.odb
  report=$build/timing_$fault.rpt
  echo "bad: $fault started at $(date +%H:%M:%S)"
  if ! STAGE_INPUT=$database STAGE_OUTPUT=$bad FAULT=$fault PLATFORM_DIR=$platform \
      $layout tests/timing_report_bad/plant.tcl > "$build/plant_$fault.log" 2>&1; then
    echo "bad: $fault not planted, see $build/plant_$fault.log"
    missed=$((missed + 1))
    continue
  fi
  grep "^plant:" "$build/plant_$fault.log"
  make --no-print-directory timing-report FLOW_THREADS="$threads" TIMING_DB="$bad" TIMING_REPORT="$report" \
    > "$build/timing_$fault.log" 2>&1
  if [ ! -r "$report" ] || ! grep -q "^Limits$" "$report" || grep -q "^Not computed" "$report"; then
    echo "bad: $fault report incomplete, see $build/timing_$fault.log"
    missed=$((missed + 1))
    continue
  fi
  check_fails "$report" < <("expected_$fault")
done

# Leave the synthesis netlist out: the starting utilization is then missing and must fail, and the run must
# end as not computed
echo "bad: netlist started at $(date +%H:%M:%S)"
report=$build/timing_netlist.rpt
make --no-print-directory -o "$database" timing-report FLOW_THREADS="$threads" TIMING_DB="$database" \
  TIMING_REPORT="$report" TIMING_NETLIST="$build/no_such_netlist.v" > "$build/timing_netlist.log" 2>&1
if grep -q "^FAIL starting utilization n/a" "$report" && grep -q "^Not computed: .*starting utilization" "$report" \
    && grep -q "timing-report.*Error" "$build/timing_netlist.log"; then
  caught=$((caught + 1))
  echo "bad:   $(grep "^FAIL starting utilization" "$report")"
else
  missed=$((missed + 1))
  echo "bad:   NOT CAUGHT: a missing synthesis netlist, see $build/timing_netlist.log"
fi

# Feed the checker broken reports, each of which it must refuse for its own reason, and the whole report,
# which passes once its misses are listed
base=$build/timing_trees.rpt
if [ -r "$base" ] && grep -q "^Limits$" "$base"; then
  for case in dropped extra unlimited uncomputed unnamed listed; do
    copy=$build/check_$case.rpt
    case $case in
      dropped) grep -v "^PASS routed standard cells\|^FAIL routed standard cells" "$base" > "$copy"
        reason="limit missing from the report: routed standard cells" ;;
      extra) { cat "$base"; echo "PASS clock skew func clk_core XX 1.0 ps, limit at most 60 ps"; } > "$copy"
        reason="unparsed limit line: PASS clock skew func clk_core XX" ;;
      unlimited) grep -v "^Limits$" "$base" > "$copy"
        reason="no Limits section" ;;
      uncomputed) cp "$build/timing_netlist.rpt" "$copy"
        reason="unparsed limit line: Not computed" ;;
      unnamed) awk '/^Worst hold endpoint by mode and corner/ {inside = 1; print; next}
          inside && /^mode / {print; next} inside && NF == 0 {inside = 0} !inside {print}' "$base" > "$copy"
        reason="no worst hold endpoint for func SS" ;;
      listed) cp "$base" "$copy"
        reason="0 missed and not listed, 0 missing, 0 unparsed" ;;
    esac
    python3 tests/timing_report_bad/list_failures.py "$copy" > "$build/pending_$case"
    python3 scripts/check_timing_report.py "$copy" "$build/pending_$case" > "$build/check_$case.log"
    status=$?
    want=$([ "$case" = listed ] && echo 0 || echo 1)
    if [ "$status" -eq "$want" ] && grep -q "$reason" "$build/check_$case.log"; then
      caught=$((caught + 1))
      echo "bad: checker on $case report: status $status, $(grep -m1 "$reason" "$build/check_$case.log")"
    else
      missed=$((missed + 1))
      echo "bad: checker on $case report: status $status, expected $want and '$reason', see $build/check_$case.log"
    fi
  done

  # The hold report reads the same lines and must refuse the copy without them
  if python3 scripts/hold_report.py "$build/check_unnamed.rpt" "$build/hold_unnamed.rst" \
      > "$build/hold_unnamed.log" 2>&1; then
    missed=$((missed + 1))
    echo "bad: hold report on unnamed report: passed, see $build/hold_unnamed.log"
  elif grep -q "no worst hold endpoint for func SS" "$build/hold_unnamed.log"; then
    caught=$((caught + 1))
    echo "bad: hold report on unnamed report: $(cat "$build/hold_unnamed.log")"
  else
    missed=$((missed + 1))
    echo "bad: hold report on unnamed report failed for another reason, see $build/hold_unnamed.log"
  fi
else
  missed=$((missed + 1))
  echo "bad: no complete report $base for the checker cases"
fi

echo "$caught caught, $missed missed"
[ "$missed" -eq 0 ]
