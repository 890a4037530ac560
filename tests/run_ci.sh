#!/usr/bin/env bash
# Runs every CI step, counts them and fails if any fails.
set -uo pipefail
cd "$(dirname "$0")/.."

OUT=build/ci
mkdir -p "$OUT"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@" > "$OUT/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $OUT/$name.log:"
    tail -25 "$OUT/$name.log"
  fi
}

# SIGNOFF FAIL and ERROR exit non-zero; PARTIAL, the best verdict of a partial run, exits 0.
signoff_step() {
  local out=$1
  shift
  signoff run signoff/cimbalom_mud.toml "$@" --out "$out"
}

# MODEL
step model python3 -m pytest -q tests/model

# OPEN ITEMS OF THE OWN SIGN-OFF CHECKS (tests/open_items.py)
step open_items python3 -m pytest -q tests/open_items_test

# FOUR-STATE RESET CHECK AND ITS SELF-TEST
step four_state bash tests/four_state/run.sh

# SELF-TEST OF THE FULL-DIE METAL RULES (flow/metal_rules.py) ON DRAWN LAYOUTS
step metal_rules_selftest make --no-print-directory metal-rules-selftest

# FUNCTION
step signoff_function signoff_step "$OUT/signoff_function" --only lock,design,bench,coverage,mutants

# FLOW THROUGH GLOBAL PLACEMENT
step flow make ci-flow
step flow_selftest make check-floorplan-selftest check-flow-selftest CHECK_STAGE=3_3_place_gp

# EARLY SIGNOFF ON THE PLACED DATABASE
step signoff_early signoff_step "$OUT/signoff_early" --early build/flow/results/asap7/cimbalom_mud/base/3_3_place_gp.odb

echo
echo "CI: $passed passed, $failed failed"
if [ "$failed" -gt 0 ]; then
  echo "CI failures: ${failures[*]}"
  exit 1
fi
