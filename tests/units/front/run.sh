#!/usr/bin/env bash
# Front unit tests
set -u

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
HERE=$ROOT/tests/units/front
BUILD=${BUILD:-$ROOT/build/front}
SIM=${SIM:-verilator}
JOBS=${JOBS:-2}
SIZES=${SIZES:-2 1}
mkdir -p "$BUILD"

RTL=$ROOT/rtl
MODELS=$ROOT/tb/models
GATE="$RTL/clock_gate.sv $MODELS/ICGx2_ASAP7_75t_L.sv"
STORE="$RTL/deskew_lane.sv $RTL/deskew_ram.sv $RTL/sync_cell.sv $MODELS/fakeregfile_32x46.sv"

declare -A SOURCES
SOURCES[tb_replacement_gen]="$RTL/replacement_gen.sv"
SOURCES[tb_lane_reorder]="$RTL/lane_reorder.sv $GATE"
SOURCES[tb_block_packer]="$RTL/block_packer.sv $GATE"
SOURCES[tb_deskew_front]="$HERE/client_streams.sv $RTL/deskew_ctrl.sv $RTL/lane_reorder.sv $GATE $STORE"
SOURCES[tb_front_chain]="$HERE/client_streams.sv $RTL/deskew_ctrl.sv $RTL/lane_reorder.sv $RTL/replacement_gen.sv $RTL/block_packer.sv $GATE $STORE"

TESTS=${*:-tb_replacement_gen tb_lane_reorder tb_block_packer tb_deskew_front tb_front_chain}
failures=0

# build one testbench at one size
build() {
  local bench=$1
  local size=$2
  local dir=$BUILD/$bench.p$size
  echo "build $bench at P = $size with $SIM"
  $SIM --binary --timing -j "$JOBS" --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module "$bench" -GP="$size" --Mdir "$dir" -o "$bench" \
    ${SOURCES[$bench]} "$HERE/$bench.sv" > "$dir.build.log" 2>&1
}

# run one testbench, with or without the broken model
run() {
  local bench=$1
  local size=$2
  local mode=$3
  local log=$BUILD/$bench.p$size.$mode.log
  local args=""
  if [ "$mode" = broken ]; then
    args="+break"
  fi
  timeout 1500 "$BUILD/$bench.p$size/$bench" $args > "$log" 2>&1
  grep -E "^(PASS|FAIL) " "$log" | tail -1
}

for size in $SIZES; do
  for bench in $TESTS; do
    if ! build "$bench" "$size"; then
      echo "FAIL $bench: build failed, see $BUILD/$bench.p$size.build.log"
      failures=$((failures + 1))
      continue
    fi

    echo "run $bench at P = $size"
    result=$(run "$bench" "$size" normal)
    echo "  ${result:-no result line}"
    case "$result" in
      PASS*) ;;
      *) failures=$((failures + 1)) ;;
    esac

    # A broken reference model must make the bench fail.
    echo "run $bench at P = $size with a broken model"
    result=$(run "$bench" "$size" broken)
    echo "  ${result:-no result line}"
    case "$result" in
      FAIL*) ;;
      *)
        echo "  the bench did not catch the broken model"
        failures=$((failures + 1))
        ;;
    esac
  done
done

# Each mutant of the replacement generator's pacing across a switch must make the front chain fail at P = 2:
# blocks offered at the accumulator's pace whatever the balance, as before the pacing, and a balance that
# never takes off the client's blocks.
if [[ " $TESTS " == *" tb_front_chain "* ]]; then
  mutants=(
    "if (pause || balance_next <= 0) begin@if (pause) begin@end else if (balance_next == 1) begin@end else if (!two_blocks) begin"
    "assign taken = client_taken ? client_blocks : {1'b0, offered};@assign taken = {1'b0, offered};@@"
  )
  number=0
  for rule in "${mutants[@]}"; do
    number=$((number + 1))
    IFS='@' read -r first first_new second second_new <<< "$rule"
    dir=$BUILD/pacing_mutant_$number
    mkdir -p "$dir"
    cp "$RTL/replacement_gen.sv" "$dir/replacement_gen.sv"
    python3 - "$dir/replacement_gen.sv" "$first" "$first_new" "$second" "$second_new" <<'MUTATE'
import sys
path, *pairs = sys.argv[1:]
text = open(path).read()
for old, new in zip(pairs[::2], pairs[1::2]):
    if old:
        if old not in text:
            sys.exit(f"mutant text not found: {old}")
        text = text.replace(old, new)
open(path, "w").write(text)
MUTATE
    if [ $? -ne 0 ]; then
      echo "FAIL pacing mutant $number did not apply"
      failures=$((failures + 1))
      continue
    fi
    echo "run tb_front_chain at P = 2 with pacing mutant $number"
    if ! $SIM --binary --timing -j "$JOBS" --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
        --top-module tb_front_chain -GP=2 --Mdir "$dir/obj" -o tb_front_chain \
        ${SOURCES[tb_front_chain]/$RTL\/replacement_gen.sv/$dir/replacement_gen.sv} "$HERE/tb_front_chain.sv" \
        > "$dir.build.log" 2>&1; then
      echo "FAIL pacing mutant $number: build failed, see $dir.build.log"
      failures=$((failures + 1))
      continue
    fi
    timeout 1500 "$dir/obj/tb_front_chain" > "$dir.log" 2>&1
    result=$(grep -E "^(PASS|FAIL) " "$dir.log" | tail -1)
    echo "  ${result:-no result line}"
    grep "moved the pacing account" "$dir.log" | head -2 | sed 's/^/  /'
    case "$result" in
      FAIL*) ;;
      *)
        echo "  the bench did not catch pacing mutant $number"
        failures=$((failures + 1))
        ;;
    esac
  done
fi

if [ "$failures" -eq 0 ]; then
  echo "PASS front units"
else
  echo "FAIL front units: $failures failures"
  exit 1
fi
