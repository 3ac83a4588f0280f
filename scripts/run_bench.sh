#!/bin/bash
# Every bench run of design.json in the simulator

set -u
cd "$(dirname "$0")/.."

simulate=${SIMULATE:?the simulator command comes from tools/tools.mk}
build=build/sim
mkdir -p "$build"

# Read the bench's files and runs
read -r -a files < <(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(["tb/models/fakeregfile_32x46.sv", "tb/models/fakeregfile_128x64.sv", "tb/models/ICGx2_ASAP7_75t_L.sv", "tb/models/TIEHIx1_ASAP7_75t_R.sv", "tb/models/TIELOx1_ASAP7_75t_R.sv"] + d["files"] + d["bench"]["files"]))')
# Bench-only variants: extra files, such as the clock-gate check, and a model that stands in for an RTL file
read -r -a extra <<< "${BENCH_EXTRA:-}"
files+=("${extra[@]}")
if [ -n "${BENCH_REPLACE:-}" ]; then
  for index in "${!files[@]}"; do
    [ "${files[$index]}" = "${BENCH_REPLACE%%:*}" ] && files[$index]=${BENCH_REPLACE#*:}
  done
fi
build=build/sim${BENCH_VARIANT:+_$BENCH_VARIANT}
mkdir -p "$build"

mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

passed=0
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' =' ',_')
  log=$build/$name.log
  echo "bench: $run"
  $simulate --top gmp_mapper_tb "${files[@]}" $run +period_ns="$period" > "$log" 2>&1
  if [ "$(tail -n 1 "$log")" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    grep "^FIGURE" "$log"
  else
    failed=$((failed + 1))
    echo "bench: $run FAILED, see $log"
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
