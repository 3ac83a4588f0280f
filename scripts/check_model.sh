#!/bin/sh
# Reference model self-test

set -u
status=0
model=${MODEL:-model/gmp_model.py}

# Check the model on good inputs
echo "model: self-test"
if ! python3 "$model" --self-test; then
  status=1
fi

# Expect each planted fault to fail
for plant in crc8 crc5 jc-base frame stuff first-block decoy writes ${MODEL_PLANTS:-}; do
  echo "model: planted $plant"
  if python3 "$model" --self-test --plant "$plant" > /dev/null; then
    echo "model: planted $plant was not caught"
    status=1
  fi
done

if [ "$status" -eq 0 ]; then
  echo "model: PASS"
else
  echo "model: FAIL"
fi
exit "$status"
