#!/usr/bin/env bash
# ============================================================================
# check_model.sh
# Generate, compile and run one Murphi model with rumur
# ============================================================================
#
# check_model.sh pass|fail SOURCE NAME [CONSTANT=VALUE ...]
#   pass  the model must finish with no error and every cover hit
#   fail  the verifier must report an error whose text is given in EXPECT
set -euo pipefail

mode=$1
source=$2
name=$3
shift 3

out=build/model
threads=2
time_limit=300
mkdir -p "$out"

# constant overrides
model=$out/$name.m
cp "$source" "$model"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  if ! grep -Eq "^  $constant +: [0-9]+;" "$model"; then
    echo "FAIL $name: constant $constant not found in $source"
    exit 1
  fi
  sed -Ei "s/^(  $constant +: )[0-9]+;/\1$value;/" "$model"
done

# generate and build
rumur --quiet --threads "$threads" --deadlock-detection stuttering --colour off \
  --output "$out/$name.c" "$model"
cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread

# run
log=$out/$name.log
status=0
start=$(date +%s)
timeout "$time_limit" "$out/$name" > "$log" 2>&1 || status=$?
elapsed=$(( $(date +%s) - start ))
summary=$(grep -E '^[[:space:]]+[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1 | sed 's/^[[:space:]]*//' || true)

if [ "$status" -eq 124 ]; then
  echo "FAIL $name: time-out after ${time_limit} s"
  exit 1
fi

case $mode in
  pass)
    if [ "$status" -ne 0 ] || ! grep -q 'No error found' "$log"; then
      echo "FAIL $name: verifier reported an error (exit $status), see $log"
      grep -A3 'The following is the error trace' "$log" | head -4 || true
      exit 1
    fi
    if [ -z "$summary" ]; then
      echo "FAIL $name: no state count in $log"
      exit 1
    fi
    uncovered=$(grep -E '^[[:space:]]+cover ".*" (hit 0 times|not hit)' "$log" || true)
    if [ -n "$uncovered" ]; then
      echo "FAIL $name: scenario not reached"
      echo "$uncovered"
      exit 1
    fi
    echo "PASS $name: $summary (${elapsed} s wall)"
    ;;
  fail)
    expect=${EXPECT:?EXPECT must give the expected error text}
    if [ "$status" -eq 0 ] || grep -q 'No error found' "$log"; then
      echo "FAIL $name: fault not detected, see $log"
      exit 1
    fi
    if ! grep -qF "$expect" "$log"; then
      echo "FAIL $name: verifier failed without the expected error \"$expect\", see $log"
      grep -m1 -A2 'The following is the error trace' "$log" || true
      exit 1
    fi
    echo "PASS $name: detected \"$expect\" (${elapsed} s wall)"
    ;;
  *)
    echo "usage: check_model.sh pass|fail SOURCE NAME [CONSTANT=VALUE ...]"
    exit 2
    ;;
esac
