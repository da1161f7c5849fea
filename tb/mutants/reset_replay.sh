#!/usr/bin/env bash
# Four-state reset check on a copy of the RTL with one mutant built in:
# reset_replay.sh NAME LEVEL MISS WORK_DIR MODEL_DIR
# Passes when reset-x fails at LEVEL with a miss that matches MISS.
set -u -o pipefail

name=$1
level=$2
miss=$3
work=$4
models=$5

rm -rf "$work"
python3 tb/mutants/survivors.py fixed "$work" "$name" > /dev/null || exit 1

if bash tb/reset_x/reset_x.sh "$level" "$work/rtl" "$work" "$models" > "$work/verdict.log" 2>&1; then
  echo "$name ($level reset-x): FAIL, not caught"
  exit 1
fi

found=$(grep -m 1 "^MISS .*$miss" "$work/$level.sim.log" 2> /dev/null)
if [ -z "$found" ]; then
  echo "$name ($level reset-x): FAIL, failed without its miss: $(tail -n 1 "$work/verdict.log")"
  exit 1
fi
echo "$name ($level reset-x): caught, $found"
