#!/bin/bash
# Every bench run of the design description in the simulator

set -u
cd "$(dirname "$0")/.."

simulate=${SIMULATE:?the simulator command comes from tools/tools.mk}
design=${DESIGN_JSON:-design.json}
build=build/sim
mkdir -p "$build"

# Read the bench's files and runs
read -r -a files < <(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(["tb/models/fakeregfile_32x46.sv", "tb/models/fakeregfile_128x64.sv", "tb/models/ICGx2_ASAP7_75t_L.sv", "tb/models/TIEHIx1_ASAP7_75t_R.sv", "tb/models/TIELOx1_ASAP7_75t_R.sv"] + d["files"] + d["bench"]["files"]))' "$design")
# Bench-only variants: extra files, such as the clock-gate check, and a model that stands in for an RTL file
read -r -a extra <<< "${BENCH_EXTRA:-}"
files+=("${extra[@]}")
if [ -n "${BENCH_REPLACE:-}" ]; then
  for index in "${!files[@]}"; do
    [ "${files[$index]}" = "${BENCH_REPLACE%%:*}" ] && files[$index]=${BENCH_REPLACE#*:}
  done
fi
build=${BENCH_BUILD:-build/sim}${BENCH_VARIANT:+_$BENCH_VARIANT}
mkdir -p "$build"

mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")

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
