#!/usr/bin/env bash
# Register unit tests

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
here="$root/tests/units/reg"
build="${BUILD:-$root/build/reg}"
# Take the simulator from SIM. Any simulator but Verilator is run as "$SIM -f FILES --top BENCH".
sim="${SIM:-verilator}"
threads="${THREADS:-2}"
seed="${SEED:-1}"

# Take --mutants and the testbench names. Each mutant must make its testbench fail.
mutants=0
benches=()
for argument in "$@"; do
  case "$argument" in
    --mutants) mutants=1 ;;
    *) benches+=("$argument") ;;
  esac
done
if [ ${#benches[@]} -eq 0 ]; then
  benches=(reg_file_tb mapper_smoke_tb mapper_smoke_tb_p1)
fi

mkdir -p "$build"

# list the sources of one testbench
sources() {
  local bench=$1
  local rtl=$2
  case "$bench" in
    reg_file_tb)
      for name in sync_cell reset_sync clock_gate tie_cell reg_file cfg_sender cfg_receiver \
                  event_toggle event_receiver snapshot_receiver; do
        echo "$rtl/$name.sv"
      done
      echo "$root/tb/models/ICGx2_ASAP7_75t_L.sv"
      echo "$root/tb/models/TIEHIx1_ASAP7_75t_R.sv"
      echo "$root/tb/models/TIELOx1_ASAP7_75t_R.sv"
      ;;
    mapper_smoke_tb | mapper_smoke_tb_p1)
      python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
        "$root/design.json" | sed "s|^rtl/|$rtl/|"
      ls "$root"/tb/models/*.sv
      ;;
  esac
  echo "$here/${bench%_p1}.sv"
}

# build and run one testbench, print its summary line
run_bench() {
  local bench=$1
  local rtl=$2
  local work=$3
  local log="$work/$bench.log"
  mkdir -p "$work"
  sources "$bench" "$rtl" > "$work/$bench.sources"
  for file in $(cat "$work/$bench.sources"); do
    if [ ! -f "$file" ]; then
      echo "$bench: missing source $file"
      return 1
    fi
  done
  {
    echo "--timescale 1ps/1ps"
    if [ "$bench" != "${bench%_p1}" ]; then
      echo "-GP=1"
    fi
    cat "$work/$bench.sources"
  } > "$work/$bench.f"
  if [ "$(basename "${sim%% *}")" = "verilator" ]; then
    if ! $sim --binary --timing -j "$threads" \
         --x-assign unique --x-initial unique -Wno-fatal \
         --top-module "${bench%_p1}" -Mdir "$work/obj_$bench" -o "$bench" \
         -f "$work/$bench.f" > "$work/$bench.build.log" 2>&1; then
      tail -20 "$work/$bench.build.log"
      echo "$bench: build failed"
      return 1
    fi
    "$work/obj_$bench/$bench" +verilator+rand+reset+2 +verilator+seed+"$seed" > "$log" 2>&1
  else
    $sim -f "$work/$bench.f" --top "${bench%_p1}" > "$log" 2>&1
  fi
  local status=$?
  cat "$log"
  local summary
  summary=$(grep -E "^${bench%_p1}: [0-9]+ passed, [0-9]+ failed$" "$log" | tail -1)
  if [ -z "$summary" ]; then
    echo "$bench: no summary line (exit $status)"
    return 1
  fi
  if [ "$status" -ne 0 ] || ! echo "$summary" | grep -q ' 0 failed$'; then
    return 1
  fi
  return 0
}

passed=0
failed=0

# run the testbenches
for bench in "${benches[@]}"; do
  echo "== $bench ($sim)"
  if run_bench "$bench" "$root/rtl" "$build/$bench"; then
    passed=$((passed + 1))
    echo "== $bench passed"
  else
    failed=$((failed + 1))
    echo "== $bench FAILED"
  fi
done

# Each mutant breaks one rule of the crossings or the port, and must be caught.
if [ "$mutants" -eq 1 ]; then
  mutant_rules=(
    "reg_file.sv@assign accept = reg_req && !reg_ack && rst_n;@assign accept = reg_req \&\& rst_n;"
    "reg_file.sv@count\[index\] <= {15'd0, increment\[index\]};@count[index] <= '0;"
    "event_receiver.sv@ && !source_in_reset && mask == 0;@;"
    "cfg_sender.sv@pending <= send || resend ||@pending <= send ||"
    "cfg_receiver.sv@end else if (!valid_sync) begin@end else if (1'b0) begin"
  )
  number=0
  for rule in "${mutant_rules[@]}"; do
    number=$((number + 1))
    IFS='@' read -r file pattern replacement <<< "$rule"
    mutant_rtl="$build/mutant_$number/rtl"
    rm -rf "$mutant_rtl"
    mkdir -p "$mutant_rtl"
    cp "$root"/rtl/*.sv "$mutant_rtl/"
    sed -i "s/$pattern/$replacement/" "$mutant_rtl/$file"
    if cmp -s "$root/rtl/$file" "$mutant_rtl/$file"; then
      echo "== mutant $number ($file) did not apply"
      failed=$((failed + 1))
      continue
    fi
    echo "== mutant $number: $file"
    if run_bench reg_file_tb "$mutant_rtl" "$build/mutant_$number" > "$build/mutant_$number.log" 2>&1; then
      echo "== mutant $number was not caught"
      failed=$((failed + 1))
    else
      grep -E 'MISS|build failed|no summary' "$build/mutant_$number.log" | head -5
      echo "== mutant $number caught"
      passed=$((passed + 1))
    fi
  done
fi

echo "reg: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
