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

# Revision 0x02: its bench on the patched copy, the metal-only stage on the base database, and its own checks
step rev02-bench make rev02-bench
step rev02-model make rev02-model-check
step rev02-stage make rev02
step rev02-frozen signoff run signoff/gmp_mapper_rev02.toml --only frozen --out build/rev02/signoff/frozen
step rev02-equivalence make rev02-equivalence
step rev02-equivalence-fault make rev02-equivalence-fault
step rev02-scan-shift make rev02-scan-shift
step rev02-scan-shift-faults make rev02-scan-shift-faults
step rev02-timing-report make rev02-timing-report
step rev02-spares make rev02-check-spares
step rev02-spares-faults make rev02-check-spares-faults
step rev02-reset-x make rev02-reset-x
step rev02-masks make rev02-masks

echo "ci: missed:${missed:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
