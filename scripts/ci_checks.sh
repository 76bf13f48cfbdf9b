#!/usr/bin/env bash
# Runs every CI step, prints one line per step and a closing count; exits non-zero if a step failed.
set -uo pipefail

cd "$(dirname "$0")/.."
THREADS="${THREADS:-8}"
passed=0
failed=0
mkdir -p build/ci

step() {
  local name="$1"
  shift
  local log="build/ci/$name.log"
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/    /'
  fi
}

# FUNCTION
# The function checks run beside the flow, mostly while synthesis keeps one core busy. Their result line is
# printed when they end, and counted after the flow steps.
step sram_views make -f flow/flow.mk sram-power-views
(
  before=$failed
  step function signoff run signoff/snowdon_mcs.toml --only lock,design,bench,mutants,coverage -j "$THREADS" \
    --out build/signoff/ci
  [ "$failed" -eq "$before" ]
) &
function_job=$!

# FLOW THROUGH GLOBAL PLACEMENT
# The early sign-off check reads only the placed database, so it runs beside the scan stitching and the floorplan
# checks that follow placement.
step flow make -f flow/flow.mk global_place NUM_CORES="$THREADS"
(
  before=$failed
  step early signoff run signoff/snowdon_mcs.toml --early build/flow/3_gpl.odb -j "$THREADS" --out build/signoff/early
  [ "$failed" -eq "$before" ]
) &
early_job=$!
step floorplan make -f flow/flow.mk check-floorplan NUM_CORES="$THREADS"
step floorplan_check_fails make -f flow/flow.mk check-floorplan-bad NUM_CORES="$THREADS"
step scan_enable make -f flow/flow.mk check-scan-enable NUM_CORES="$THREADS"
step scan_enable_check_fails make -f flow/flow.mk check-scan-enable-bad NUM_CORES="$THREADS"

for job in "$early_job" "$function_job"; do
  if wait "$job"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
