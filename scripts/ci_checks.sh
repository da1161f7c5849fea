#!/bin/bash
# Runs every CI step, keeps going after a failure, and closes with the counts.
# A step listed in signoff/pending under the key ci:STEP is a known miss: it
# still runs and prints, and its failure is counted apart. The steps come in
# lanes (scripts/ci_steps.sh) that run side by side, each in its own order.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci

known_miss() {
  cat signoff/pending 2>/dev/null | grep -q "^ci:$1[[:space:]]"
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

# Each lane writes its printout and its counts; a lane that dies without
# counts is a failure.
lanes=$(declare -F | awk '$3 ~ /^lane_/ {print $3}')
for lane in $lanes; do
  rm -f "build/ci/$lane.counts"
  (
    passed=0 failed=0 known=0 failures=()
    "$lane"
    echo "$passed $failed $known ${failures[*]}" >"build/ci/$lane.counts"
  ) >"build/ci/$lane.out" 2>&1 &
done
wait

passed=0
failed=0
known=0
failures=()
for lane in $lanes; do
  echo "#### $lane"
  cat "build/ci/$lane.out"
  if [ ! -s "build/ci/$lane.counts" ]; then
    failed=$((failed + 1))
    failures+=("$lane")
    echo "   FAIL: the lane ended without its counts"
    continue
  fi
  read -r lane_passed lane_failed lane_known lane_failures <"build/ci/$lane.counts"
  passed=$((passed + lane_passed))
  failed=$((failed + lane_failed))
  known=$((known + lane_known))
  [ -z "$lane_failures" ] || failures+=($lane_failures)
done

echo
echo "lanes: $SECONDS s"
echo "known misses: $known"
[ ${#failures[@]} -eq 0 ] || echo "failed steps: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
