#!/bin/bash
# Run one model configuration: check.sh NAME MODEL DEADLOCK EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass", or the error text of a counterexample that the run must find.
set -u
name=$1
model=$2
deadlock=$3
expect=$4
shift 4
build=${BUILD:?}
TIME_LIMIT=${TIME_LIMIT:-300}
mkdir -p "$build"
source_dir=$(cd "$(dirname "$0")" && pwd)

# constants
variant=$build/$name.m
cp "$source_dir/$model" "$variant"
for setting in "$@"; do
  key=${setting%%=*}
  value=${setting#*=}
  sed -i "s/^  $key : [^;]*;/  $key : $value;/" "$variant"
  if ! grep -q "^  $key : $value;" "$variant"; then
    echo "$name: FAIL (no constant $key in $model)"
    exit 1
  fi
done

# generate, compile, run
log=$build/$name.log
if ! rumur --threads 4 --pack-state off --colour off --deadlock-detection "$deadlock" \
    --output "$build/$name.c" "$variant" > "$log" 2>&1; then
  echo "$name: FAIL (rumur)"
  exit 1
fi
if ! gcc -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread >> "$log" 2>&1; then
  echo "$name: FAIL (gcc)"
  exit 1
fi
start=$(date +%s)
timeout "$TIME_LIMIT" "$build/$name" >> "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$log" | tail -1)

# verdict
if [ $status -eq 124 ]; then
  echo "$name: FAIL (time-out after $TIME_LIMIT s)"
  exit 1
fi
if [ "$expect" = pass ]; then
  if [ $status -eq 0 ] && grep -q "No error found" "$log"; then
    echo "$name: pass ($states, ${seconds} s)"
    exit 0
  fi
  echo "$name: FAIL, see $log"
  grep -A3 "error trace for\|not hit" "$log" | head -8
  exit 1
fi
if [ $status -ne 0 ] && grep -qF "$expect" "$log"; then
  echo "$name: counterexample found as expected: $expect ($states, ${seconds} s)"
  exit 0
fi
echo "$name: FAIL, expected the counterexample \"$expect\", see $log"
exit 1
