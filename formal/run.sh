#!/bin/sh
cd "$(dirname "$0")/.." || exit 1
mkdir -p build/model
status=0

for model in wmu_messages wmu_pipeline; do
  log=build/model/$model.log
  if ! rumur --threads 3 --deadlock-detection stuttering --output build/model/$model.c formal/$model.m; then
    echo "$model: rumur failed"
    status=1
    continue
  fi
  if ! gcc -O2 -mcx16 -o build/model/$model build/model/$model.c -lpthread; then
    echo "$model: gcc failed"
    status=1
    continue
  fi

  start=$(date +%s)
  timeout 300 build/model/$model > "$log" 2>&1
  result=$?
  seconds=$(( $(date +%s) - start ))

  states=$(grep -E '^[[:space:]]*[0-9]+ states' "$log" | tail -n 1 | sed 's/^[[:space:]]*//')
  if [ "$result" -eq 124 ]; then
    echo "$model: TIMEOUT after ${seconds}s"
    status=1
  elif [ "$result" -ne 0 ] || ! grep -q 'No error found' "$log"; then
    echo "$model: FAIL in ${seconds}s, $states"
    grep -A 2 'error trace for the error' "$log" | tail -n 1
    status=1
  else
    echo "$model: pass in ${seconds}s, $states"
  fi
done

exit $status
