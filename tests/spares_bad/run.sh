#!/bin/bash
# Spare check on bad copies of a database

set -u
cd "$(dirname "$0")/../.."

# The level's own files unless given; the check reads the level's floorplan settings
level=${FLOW_LEVEL:?FLOW_LEVEL is not set, name the level that the layout belongs to}
level_value() {
  make -s --no-print-directory LEVEL="$level" --eval="print-value: ; @echo \$($1)" print-value
}
database=${1:-$(level_value FINAL_DB)}
record=${2:-$(level_value SPARE_RECORD)}
build=${3:-$(level_value BACKEND_BUILD)/spares_bad}
mkdir -p "$build"
echo "bad: level $level, database $database"
for file in "$database" "$record"; do
  if [ ! -r "$file" ]; then
    echo "bad: no $file"
    exit 1
  fi
done
layout=$(make -s --no-print-directory --eval='print-layout: ; @echo $(LAYOUT)' print-layout)

as_expected=0
unexpected=0

# Run the check on one database and record, and compare its status and lines with the expected ones. A bad
# copy whose figures were not all computed would fail for the wrong reason, so it counts as a miss.
run_check() {
  name=$1 db=$2 spare_record=$3 status_wanted=$4
  shift 4
  log=$build/check_$name.log
  STAGE_INPUT=$db SPARE_RECORD=$spare_record $layout scripts/check_spares.tcl > "$log" 2>&1
  status=$?
  result=expected
  if [ "$status" -eq "$status_wanted" ]; then
    echo "bad:   status $status as expected"
  else
    result=unexpected
    echo "bad:   status $status, expected $status_wanted, see $log"
  fi
  for line in "$@"; do
    if grep -q -- "^$line" "$log"; then
      echo "bad:   $(grep -m1 -- "^$line" "$log")"
    else
      result=unexpected
      echo "bad:   NOT FOUND: $line"
    fi
  done
  if [ "$status_wanted" -eq 2 ] && grep -q "^Not computed\|n/a, limit" "$log"; then
    result=unexpected
    echo "bad:   a figure was not computed, see $log"
  fi
  [ "$result" = expected ]
}

count() {
  if "$@"; then
    as_expected=$((as_expected + 1))
  else
    unexpected=$((unexpected + 1))
  fi
}

# Check the unmodified database, which must pass every limit
echo "bad: unmodified database started at $(date +%H:%M:%S)"
count run_check unmodified "$database" "$record" 0
sed -n "s/^FAIL/bad:   FAIL/p" "$build/check_unmodified.log"

# List the limits that each bad copy must fail
expected() {
  case $1 in
    removed) echo "FAIL spare count xor2 "; echo "FAIL complete clusters "; echo "FAIL spares as recorded and firm " ;;
    moved) echo "FAIL spares as recorded and firm " ;;
    loaded) echo "FAIL spare outputs unloaded " ;;
    revision) echo "FAIL revision tie cells of the right polarity " ;;
    untied) echo "FAIL spare inputs on their own tie net " ;;
    flop) echo "FAIL spare inputs on their own tie net "; echo "FAIL spare flops on the scan enable "
      echo "FAIL spare flops on a clock net "; echo "FAIL spare flops with QN loaded " ;;
    stray) echo "FAIL tie nets reaching their own cluster's spares only " ;;
    halo) echo "FAIL spares in a memory halo or pin field "; echo "FAIL spares as recorded and firm " ;;
    thinned) echo "FAIL distance to nearest nand2 "; echo "FAIL dense distance to nearest nand2 " ;;
    revision_open) echo "FAIL revision tie cells with loads and no spare among them "
      echo "FAIL revision tie cells held dont_touch " ;;
  esac
}

# Plant each fault in a copy and run the check on it
for fault in removed moved loaded revision untied flop stray halo thinned revision_open; do
  bad=$build/$fault.odb
  echo "bad: $fault started at $(date +%H:%M:%S)"
  rm -f "$bad"
  if ! STAGE_INPUT=$database STAGE_OUTPUT=$bad FAULT=$fault $layout tests/spares_bad/plant.tcl \
      > "$build/plant_$fault.log" 2>&1 || [ ! -r "$bad" ]; then
    echo "bad: $fault not planted, see $build/plant_$fault.log"
    unexpected=$((unexpected + 1))
    continue
  fi
  grep "^plant:" "$build/plant_$fault.log"
  mapfile -t lines < <(expected "$fault")
  count run_check "$fault" "$bad" "$record" 2 "${lines[@]}"
done

# Break the record and the database path, which leaves figures that can't be computed
echo "bad: record and database faults started at $(date +%H:%M:%S)"
rm -f "$build/no_such_record.tsv" "$build/no_such_database.odb"
{ cat "$record"; printf 'spare_99_nand2\tnand2\tspare_99\n'; } > "$build/short_line.tsv"
count run_check short_line "$database" "$build/short_line.tsv" 1 "check_spares:   record line .* not understood" \
  "FAIL spare count nand2 n/a"
count run_check no_record "$database" "$build/no_such_record.tsv" 1 "check_spares: no record" \
  "FAIL spares as recorded and firm n/a"
count run_check no_database "$build/no_such_database.odb" "$record" 1 "Not computed: no database"

echo "bad: $as_expected cases as expected, $unexpected not"
[ "$unexpected" -eq 0 ]
