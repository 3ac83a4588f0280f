#!/bin/bash
# Scan shift check on planted faults

set -u
cd "$(dirname "$0")/../.."

netlist=${1:?usage: run.sh NETLIST CHAIN_FILE [CELL_MODELS]}
chains=${2:?usage: run.sh NETLIST CHAIN_FILE [CELL_MODELS]}
models=${3:+--cell-models $3}
change=${CHANGE_RECORD:-}
build=${SCAN_FAULT_BUILD:-build/scanshift/faults}
mkdir -p "$build"

# One fault in each clock domain: an open link, two swapped links, a flop held out of shift. Then a spare flop
# put on a chain, on scan_en and on a clock. The last three need a spare flop in the netlist, and with a change
# record they take an untaken one. A change adds a taken spare flop wired otherwise than its record and a
# revision bit left on its old tie cell.
faults="cut:2 swap:9 enable:15 spare-chain:4 spare-enable:11 spare-clock:15"
if [ -n "$change" ]; then
  faults="$faults taken-rewired:15 revision-old:15"
  echo "faults: change record $change"
fi
caught=0
missed=0
for fault in $faults; do
  kind=${fault%%:*}
  index=${fault##*:}
  log=$build/$kind.log
  echo "faults: $fault"
  python3 scripts/scan_shift.py --netlist "$netlist" --chains "$chains" $models --chain "$index" \
    --plant-fault "$fault" --build "$build/$kind" ${change:+--change-record "$change"} > "$log" 2>&1
  status=$?

  # Only the expected failure counts, since status 2 means the check did not run
  case $kind in
    spare-chain) expected="^FAIL spare flop .* is on scan_in\[$index\]$" ;;
    spare-enable) expected="^FAIL spare flop .* has SE on scan_en$" ;;
    spare-clock) expected="^FAIL spare flop .* is clocked from " ;;
    taken-rewired) expected="^FAIL change record pin .*/SI on " ;;
    revision-old) expected="^FAIL change record pin .* on .*, record =.*\.g_revision\[" ;;
    *) expected="^FAIL scan_in\[$index\] " ;;
  esac
  if [ "$status" -eq 1 ] && grep -q "$expected" "$log"; then
    caught=$((caught + 1))
    grep "^scan: fault\|^FAIL" "$log"
  else
    missed=$((missed + 1))
    echo "faults: $fault NOT CAUGHT, status $status, see $log"
  fi
done

# Break the change record, which must stop the check before the simulation
if [ -n "$change" ]; then
  echo "faults: short change record"
  { cat "$change"; echo "connect spare_27_nand2 A"; } > "$build/short_change.txt"
  log=$build/short_change.log
  python3 scripts/scan_shift.py --netlist "$netlist" --chains "$chains" $models --build "$build/short_change" \
    --change-record "$build/short_change.txt" > "$log" 2>&1
  status=$?
  if [ "$status" -eq 2 ] && grep -q "^FAIL scan shift could not run: .*unparsed line 'connect spare_27_nand2 A'" "$log"; then
    caught=$((caught + 1))
    grep "^FAIL" "$log"
  else
    missed=$((missed + 1))
    echo "faults: short change record NOT CAUGHT, status $status, see $log"
  fi
fi
echo "$caught caught, $missed missed"
[ "$missed" -eq 0 ]
