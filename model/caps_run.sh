#!/bin/bash
# Run one configuration of the caps model: caps_run.sh OUTDIR NAME SECONDS EXPECT [CONSTANT=VALUE ...]
set -u

out=$1
name=$2
seconds=$3
expect=$4
shift 4

model=$(dirname "$0")/caps.m
mkdir -p "$out"

# Configurations are set by rewriting the constants
edits=(-e 's/^const$/const/')
for pair in "$@"; do
  key=${pair%%=*}
  value=${pair#*=}
  grep -q "^  $key: " "$model" || { echo "$name: no constant $key in $model"; exit 1; }
  edits+=(-e "s/^  $key: [^;]*;/  $key: $value;/")
done
sed "${edits[@]}" "$model" > "$out/$name.m" || exit 1

rumur --quiet --threads 3 --deadlock-detection stuttering --output "$out/$name.c" "$out/$name.m" || exit 1
cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread || exit 1

start=$(date +%s)
timeout "$seconds" "$out/$name" > "$out/$name.log" 2>&1
status=$?
elapsed=$(( $(date +%s) - start ))
states=$(awk '$2 == "states," { print $1 }' "$out/$name.log" | tail -1)

if [ "$status" -eq 124 ]; then
  echo "$name: FAIL, timed out after ${seconds}s"
  exit 1
fi

if [ "$expect" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q 'No error found' "$out/$name.log" && [ "${states:-0}" -gt 1000 ]; then
    echo "$name: pass, $states states in ${elapsed}s of ${seconds}s"
    exit 0
  fi
  echo "$name: FAIL (exit $status, ${states:-no} states), see $out/$name.log"
  grep -m1 -A2 'error trace for' "$out/$name.log" | tail -1
  exit 1
fi

# A planted bug must be caught with the named message
if [ "$status" -ne 0 ] && grep -A2 'error trace for' "$out/$name.log" | grep -q -- "$expect"; then
  echo "$name: caught as expected ($expect) in ${elapsed}s, $states states"
  exit 0
fi
echo "$name: FAIL, the planted bug was not caught as '$expect' (exit $status), see $out/$name.log"
grep -m1 -A2 'error trace for' "$out/$name.log" | tail -1
exit 1
