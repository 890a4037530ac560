#!/usr/bin/env bash
# Runs the sign-off command and the project's own checks on the final layout,
# counts them and fails if any fails.
set -uo pipefail
cd "$(dirname "$0")/.."

RESULTS=build/flow/results/asap7/cimbalom_mud/base
RUN_NAME=${RUN_NAME:-make-signoff-$(git rev-parse --short HEAD)}
OUT=build/signoff-checks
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
    tail -15 "$OUT/$name.log"
  fi
}

# Only SIGNOFF PASS is signed off; OPEN exits 0 but still fails this step.
signoff_whole() {
  signoff run signoff/cimbalom_mud.toml --out build/signoff/cimbalom_mud
  grep -q "^SIGNOFF PASS" "$OUT/signoff.log"
}

# The committed feed points must be the ones of this layout.
feed_points() {
  make --no-print-directory feed-points FEED_DB="$RESULTS/6_final.odb" &&
    git diff --exit-code signoff/cimbalom_mud.sources.toml
}

# SIGN-OFF COMMAND
step signoff signoff_whole

# OWN CHECKS
step feed_points feed_points
step four_state bash tests/four_state/run.sh
step scan bash tests/scan/run.sh "$RESULTS/6_final.v" build/signoff-checks/scan
step scan_selftest bash tests/scan/selftest.sh "$RESULTS/6_final.v" build/signoff-checks/scan_selftest
step product_rules make --no-print-directory report-product-rules
step clocks_ss make --no-print-directory report-clocks REPORT_CORNER=slow
step clocks_ff make --no-print-directory report-clocks REPORT_CORNER=fast
step vt make --no-print-directory report-vt
step reports_selftest make --no-print-directory report-selftest
step power make --no-print-directory power-ratio
step power_selftest make --no-print-directory power-selftest
step views make --no-print-directory handoff VIEW_RUN="$RUN_NAME"
step views_selftest make --no-print-directory views-selftest

echo
echo "SIGN-OFF CHECKS: $passed passed, $failed failed"
if [ "$failed" -gt 0 ]; then
  echo "Failed: ${failures[*]}"
  exit 1
fi
