#!/bin/sh
# ============================================================================
# run_model.sh : run one model verifier and check its verdict
# ============================================================================
# Usage: run_model.sh VERIFIER SECONDS EXPECT
# EXPECT is "pass", or the message of the error that the run must stop on.
set -u
verifier=$1
limit=$2
expect=$3
log=$verifier.log

start=$(date +%s)
timeout "$limit" "$verifier" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$log" | tail -n 1)

if [ "$status" -eq 124 ]; then
  echo "FAIL $verifier: no verdict within $limit s"
  exit 1
fi

if [ "$expect" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q 'No error found' "$log"; then
    echo "PASS $verifier: $states in $seconds s"
    exit 0
  fi
  echo "FAIL $verifier: see $log"
  exit 1
fi

if [ "$status" -ne 0 ] && grep -qF "$expect" "$log"; then
  echo "PASS $verifier: stops on \"$expect\" after $states in $seconds s"
  exit 0
fi
echo "FAIL $verifier: expected \"$expect\", see $log"
exit 1
