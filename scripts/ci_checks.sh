#!/bin/bash
# Runs every CI step, keeps going after a failure, and closes with the counts.
# A step listed in tb/pending or signoff/pending under the key ci:STEP is a
# known miss: it still runs and prints, and its failure is counted apart.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
known=0
failures=()

known_miss() {
  cat tb/pending signoff/pending 2>/dev/null | grep -q "^ci:$1[[:space:]]"
}

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "== $name"
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass ($((SECONDS - start)) s)"
  elif known_miss "$name"; then
    known=$((known + 1))
    echo "   known miss ($((SECONDS - start)) s), listed in pending"
    tail -n 15 "$log" | sed 's/^/   | /'
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAIL ($((SECONDS - start)) s)"
    tail -n 40 "$log" | sed 's/^/   | /'
  fi
}

source scripts/ci_steps.sh

echo
echo "known misses: $known"
[ ${#failures[@]} -eq 0 ] || echo "failed steps: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
