#!/bin/bash
# Checks on every landing

set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
missed=""

# Run one step and count it
step() {
  name=$1
  shift
  echo "ci: $name started at $(date +%H:%M:%S)"
  if "$@"; then
    echo "ci: $name passed"
    passed=$((passed + 1))
  else
    echo "ci: $name FAILED"
    failed=$((failed + 1))
    missed="$missed $name"
  fi
}

# Sign-off of the sources and the bench
step bench make bench
step bench-gates make sim-gates
step bench-late-sync make sim-late-sync
step units make units
step model make model-check

# Layout at full size through detailed routing, the ECO and the GDS
step flow make place
step floorplan-check make check-floorplan
step floorplan-faults make floorplan-faults
step clock-tree make cts
step clock-tree-slack python3 scripts/check_stage_slack.py build/backend/logs/cts.log signoff/pending
step routing make gds
step router-violations python3 scripts/check_route.py build/backend/reports signoff/pending
step routed-slack python3 scripts/check_stage_slack.py build/backend/logs/eco.log signoff/pending
step early make early
step equivalence make equivalence

# Own gate-level checks on the final netlist, and their planted faults
step reset-x make reset-x
step reset-x-faults make reset-x-faults
step scan-shift make scan-shift
step scan-shift-faults make scan-shift-faults
step timing-report make timing-report
step timing-report-faults make timing-report-faults
step hold-report make hold-report
step spares make check-spares
step spares-faults make check-spares-faults

# Hand-off views, read back, the timing model against the block, and the model of the wrong corner
step handoff make handoff
step timing-model-wrong-corner make timing-model-wrong-corner

echo "ci: missed:${missed:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
