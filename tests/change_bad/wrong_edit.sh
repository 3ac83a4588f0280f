#!/bin/bash
# A change record with one wrong edit, which the equivalence proof must refuse

set -eu
record=$1
output=$2

# Feed the hold term with the read strobe instead of its inverse
sed 's/^connect spare_27_aoi22 B2 eco_core_status_read_n$/connect spare_27_aoi22 B2 eco_core_status_read/' "$record" > "$output"
if cmp -s "$record" "$output"; then
  echo "wrong_edit: the edit of spare_27_aoi22 B2 was not found in $record"
  exit 1
fi
echo "wrong_edit: $output joins spare_27_aoi22 B2 to the read strobe instead of its inverse"
