#!/bin/bash
# Edited copies of an abstract: comments alone must pass the comparison, and each fault must fail it

set -u
base=$1
work=$2
mkdir -p "$work"

# Write the copies
sed -e '1s/.*/# header comment replaced/' -e '2i # comment line added' "$base" > "$work/comments.lef"
awk '/^  PIN / && !done { pin = 1 } pin && /RECT/ { $2 = $2 + 0.048; $4 = $4 + 0.048; pin = 0; done = 1 } { print }' \
  "$base" > "$work/pin_moved.lef"
awk '/PIN pay_csf/ { inside = 1 } inside && /DIRECTION/ { sub("OUTPUT", "INPUT"); inside = 0 } { print }' \
  "$base" > "$work/direction.lef"
awk '/^  OBS/ { obs = 1 } obs && /LAYER M9 ;/ { getline; next } { print }' "$base" > "$work/obstruction.lef"
awk '/^  SIZE/ { $2 = $2 + 0.054 } { print }' "$base" > "$work/size.lef"
awk '/^  PIN clk_reg$/ { skip = 1 } !skip { print } /^  END clk_reg$/ { skip = 0 }' "$base" > "$work/pin_removed.lef"

status=0
echo "abstract_bad: comments only"
python3 scripts/compare_abstracts.py "$base" "$work/comments.lef" || status=1
for fault in pin_moved direction obstruction size pin_removed; do
  if cmp -s "$base" "$work/$fault.lef"; then
    echo "abstract_bad: $fault made no edit"
    status=1
  elif python3 scripts/compare_abstracts.py "$base" "$work/$fault.lef" > "$work/$fault.log" 2>&1; then
    echo "abstract_bad: $fault passed the comparison"
    status=1
  else
    echo "abstract_bad: $fault refused: $(tail -n 1 "$work/$fault.log")"
  fi
done
exit $status
