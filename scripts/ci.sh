#!/bin/bash
# Checks on every landing

set -u
cd "$(dirname "$0")/.."

# Steps run side by side once the step they need has passed and their threads fit the machine. Each step's
# thread count below is the one that its command is pinned to. Steps start in the order below, and a step that
# is ready but does not fit holds back the ones after it, so that the layout and the long checks are never
# starved by short ones.
cores=${CI_CORES:-15}
logs=${CI_LOGS:-build/ci}

# Read a make variable of one level
level_value() {
  make -s --no-print-directory LEVEL="$1" --eval="print-value: ; @echo \$($2)" print-value
}

# Both layouts read the one synthesis and take its hash as built, so that neither rewrites it while the other
# reads it. Checks that run beside a layout take its stages as built, and never start a stage of their own.
ns=gmp_mapper_ns
synthesis="-o $(level_value gmp_mapper SYNTH_HASH)"
built=$(level_value gmp_mapper AS_BUILT)
built_ns=$(level_value $ns AS_BUILT)
backend=$(level_value gmp_mapper BACKEND_BUILD)
backend_ns=$(level_value $ns BACKEND_BUILD)
for value in "$synthesis" "$built" "$built_ns" "$backend" "$backend_ns"; do
  if [ -z "$value" ] || [ "$value" = "-o " ]; then
    echo "ci: make gave no list of a level's stage hashes or folders"
    exit 1
  fi
done

names=()
groups=()
threads=()
needs=()
commands=()

# Add one step: name, group, threads, the steps that must pass before it (comma-separated, or -, or after:STEP
# for a step that must only have ended), and its command
add() {
  names+=("$1")
  groups+=("$2")
  threads+=("$3")
  needs+=("$4")
  shift 4
  commands+=("$*")
}

# Synthesis once, then both layouts side by side through detailed routing and the ECO. The GDS is merged on
# one thread of its own, so that the checks of the final database start beside it.
add synthesis layout 8 - make synth FLOW_THREADS=8
add flow-ns layout 6 synthesis make $synthesis place LEVEL=$ns FLOW_THREADS=6
add flow layout 6 synthesis make $synthesis place FLOW_THREADS=6
add clock-tree-ns layout 6 flow-ns make $synthesis cts LEVEL=$ns FLOW_THREADS=6
add clock-tree layout 6 flow make $synthesis cts FLOW_THREADS=6
add routing-ns layout 6 clock-tree-ns make $synthesis final LEVEL=$ns FLOW_THREADS=6
add routing layout 6 clock-tree make $synthesis final FLOW_THREADS=6
add gds-ns layout 1 routing-ns make $synthesis gds LEVEL=$ns FLOW_THREADS=1
add gds layout 1 routing make $synthesis gds FLOW_THREADS=1
add clock-tree-slack-ns layout 1 clock-tree-ns python3 scripts/check_stage_slack.py $backend_ns/logs/cts.log tb/pending
add clock-tree-slack layout 1 clock-tree python3 scripts/check_stage_slack.py $backend/logs/cts.log tb/pending
add router-violations-ns layout 1 routing-ns python3 scripts/check_route.py $backend_ns/reports tb/pending
add routed-slack-ns layout 1 routing-ns python3 scripts/check_stage_slack.py $backend_ns/logs/eco.log tb/pending
add router-violations layout 1 routing python3 scripts/check_route.py $backend/reports tb/pending
add routed-slack layout 1 routing python3 scripts/check_stage_slack.py $backend/logs/eco.log tb/pending

# Both levels' sign-off configurations, the sign-off of the sources and the bench, which both levels share,
# and the short bench runs
add configurations source 1 - make validate
add bench source 3 - make bench SIGNOFF_THREADS=3
add bench-gates source 2 - make sim-gates
add bench-late-sync source 2 - make sim-late-sync
add model source 1 - make model-check

# Floorplan and scan targets on each placed layout, and their planted faults
add floorplan-check-ns checks 1 flow-ns make $built_ns check-floorplan LEVEL=$ns
add floorplan-faults-ns checks 1 flow-ns make $built_ns floorplan-faults LEVEL=$ns
add floorplan-check checks 1 flow make $built check-floorplan
add floorplan-faults checks 1 flow make $built floorplan-faults
add floorplan-stops checks 1 synthesis make $synthesis floorplan-stops LEVEL=$ns
add bank-paths checks 1 flow-ns,flow make $built_ns $built bank-paths LEVEL=$ns
add bank-paths-faults checks 1 flow-ns make $built_ns bank-paths-faults LEVEL=$ns

# Hand-off views of each level, read back, and the timing model against its layout; the timing report and the
# hold report from it
add handoff-ns checks 2 gds-ns make $built_ns handoff LEVEL=$ns HANDOFF_THREADS=2
add timing-report-ns checks 2 routing-ns make $built_ns timing-report LEVEL=$ns FLOW_THREADS=2
add hold-report-ns checks 1 after:timing-report-ns make $built_ns hold-report LEVEL=$ns
add handoff checks 2 gds make $built handoff HANDOFF_THREADS=2
add timing-report checks 2 routing make $built timing-report FLOW_THREADS=2
add hold-report checks 1 after:timing-report make $built hold-report

# The checkers' own planted faults that do not depend on the level run on the block: the model of the wrong
# corner and the timing report's bad copies. The early sign-off of constraints and taps on each level's
# placed layout.
add timing-model-wrong-corner checks 1 handoff make $built timing-model-wrong-corner
add early checks 2 flow make $built early SIGNOFF_THREADS=2
add early-ns checks 2 flow-ns make $built_ns early LEVEL=$ns SIGNOFF_THREADS=2
add timing-report-faults checks 2 routing make $built timing-report-faults FLOW_THREADS=2

# Own gate-level checks on each level's final views, and their planted faults
add equivalence checks 2 routing make $built equivalence EQUIVALENCE_THREADS=2
add scan-shift checks 2 routing make $built scan-shift
add scan-shift-faults checks 2 routing make $built scan-shift-faults
add reset-x checks 2 routing make $built reset-x
add reset-x-faults checks 2 routing make $built reset-x-faults
add spares checks 1 routing make $built check-spares
add spares-faults checks 1 routing make $built check-spares-faults
add equivalence-ns checks 2 routing-ns make $built_ns equivalence LEVEL=$ns EQUIVALENCE_THREADS=2
add scan-shift-ns checks 2 routing-ns make $built_ns scan-shift LEVEL=$ns
add scan-shift-faults-ns checks 2 routing-ns make $built_ns scan-shift-faults LEVEL=$ns
add reset-x-ns checks 2 routing-ns make $built_ns reset-x LEVEL=$ns
add reset-x-faults-ns checks 2 routing-ns make $built_ns reset-x-faults LEVEL=$ns
add spares-ns checks 1 routing-ns make $built_ns check-spares LEVEL=$ns
add spares-faults-ns checks 1 routing-ns make $built_ns check-spares-faults LEVEL=$ns

# Unit benches two suites at a time, and the memory wrapper's planted faults, in the room that the layouts leave
add units source 4 - make units UNIT_JOBS=2
add ram-faults source 2 - bash tests/units/rx/ram_faults.sh

# List the steps without running them
if [ -n "${CI_LIST:-}" ]; then
  for (( index = 0; index < ${#names[@]}; index++ )); do
    printf "%-26s %-7s %2s  %-20s %s\n" "${names[index]}" "${groups[index]}" "${threads[index]}" "${needs[index]}" \
      "${commands[index]}"
  done
  exit 0
fi
mkdir -p "$logs"
rm -f "$logs"/*.log

# Run one step with its log, which opens with the command and closes with the step's time
run_step() {
  local index=$1
  local started
  started=$(date +%s)
  {
    echo "ci: ${commands[$index]}"
    echo "ci: started at $(date +%H:%M:%S) with ${threads[$index]} threads"
    bash -c "${commands[$index]}"
    local status=$?
    echo "ci: ended at $(date +%H:%M:%S) with status $status after $(( $(date +%s) - started )) s"
    exit $status
  } > "$logs/${names[$index]}.log" 2>&1
}

duration() {
  printf "%dm%02ds" $(( $1 / 60 )) $(( $1 % 60 ))
}

count=${#names[@]}
state=()
pids=()
begun=()
ended=()
for (( index = 0; index < count; index++ )); do
  state[index]=waiting
done
free=$cores
running=0
ci_start=$(date +%s)

# Give each step a process group of its own, and stop every running step if CI is stopped
set -m
stop() {
  for (( index = 0; index < count; index++ )); do
    [ "${state[index]}" = running ] && kill -- "-${pids[index]}" 2> /dev/null
  done
  exit 130
}
trap stop INT TERM

while true; do

  # Start the waiting steps in order, and mark those whose needed step failed
  changed=0
  for (( index = 0; index < count; index++ )); do
    [ "${state[index]}" = waiting ] || continue
    need=${needs[index]#after:}
    need_state=passed
    for one in ${need//,/ }; do
      for (( other = 0; other < count; other++ )); do
        [ "${names[other]}" = "$one" ] || continue
        case ${state[other]} in
          failed | skipped) need_state=${state[other]} ;;
          waiting | running) [ "$need_state" = passed ] && need_state=${state[other]} ;;
        esac
      done
    done
    [ "$need" = "${needs[index]}" ] || need_state=${need_state/failed/passed}
    case $need_state in
      failed | skipped)
        state[index]=skipped
        begun[index]=$(date +%s)
        ended[index]=${begun[index]}
        changed=1
        echo "ci: ${names[index]} FAILED, not run because $need failed"
        continue ;;
      waiting | running)
        continue ;;
    esac
    if [ "${threads[index]}" -gt "$free" ] && [ "$running" -gt 0 ]; then
      break
    fi
    run_step "$index" &
    pids[index]=$!
    state[index]=running
    begun[index]=$(date +%s)
    free=$((free - threads[index]))
    running=$((running + 1))
    changed=1
    echo "ci: ${names[index]} started at $(date +%H:%M:%S) with ${threads[index]} threads, $free free"
  done
  if [ "$running" -eq 0 ]; then
    [ "$changed" -eq 1 ] && continue
    break
  fi

  # Wait for a step to end, and free its threads
  wait -n -p finished
  status=$?
  for (( index = 0; index < count; index++ )); do
    [ "${state[index]}" = running ] && [ "${pids[index]}" = "${finished:-}" ] || continue
    ended[index]=$(date +%s)
    free=$((free + threads[index]))
    running=$((running - 1))
    time=$(duration $(( ended[index] - begun[index] )))
    if [ "$status" -eq 0 ]; then
      state[index]=passed
      echo "ci: ${names[index]} passed in $time"
    else
      state[index]=failed
      echo "ci: ${names[index]} FAILED in $time with status $status, the end of $logs/${names[index]}.log:"
      tail -n 40 "$logs/${names[index]}.log" | sed 's/^/  | /'
    fi
  done
done

# Print each step's time by group, then each group's time from its first start to its last end
echo
echo "ci: summary, logs in $logs"
passed=0
failed=0
missed=""
group_times=""
for group in source layout checks; do
  first=""
  last=""
  for (( index = 0; index < count; index++ )); do
    [ "${groups[index]}" = "$group" ] || continue
    begun[index]=${begun[index]:-$ci_start}
    ended[index]=${ended[index]:-${begun[index]}}
    if [ "${state[index]}" = passed ]; then
      passed=$((passed + 1))
      verdict=passed
    else
      failed=$((failed + 1))
      missed="$missed ${names[index]}"
      verdict=FAILED
      [ "${state[index]}" = failed ] || verdict="FAILED (not run)"
    fi
    printf "ci: %-26s %-7s %8s  %s\n" "${names[index]}" "$group" "$(duration $(( ended[index] - begun[index] )))" "$verdict"
    if [ -z "$first" ] || [ "${begun[index]}" -lt "$first" ]; then
      first=${begun[index]}
    fi
    if [ -z "$last" ] || [ "${ended[index]}" -gt "$last" ]; then
      last=${ended[index]}
    fi
  done
  group_times="$group_times
ci: group $group $(duration $(( last - first ))), from $(duration $(( first - ci_start ))) to $(duration $(( last - ci_start )))"
done
echo "${group_times#?}"
echo "ci: whole run $(duration $(( $(date +%s) - ci_start ))) on $cores cores"
echo "ci: missed:${missed:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
