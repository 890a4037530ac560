#!/usr/bin/env bash
# Runs the sign-off command and the project's own checks on the final layout,
# counts them and fails if any fails outside the pending list.
set -uo pipefail
cd "$(dirname "$0")/.."

RESULTS=build/flow/results/asap7/cimbalom_mud/base
RUN_NAME=${RUN_NAME:-make-signoff-$(git rev-parse --short HEAD)}
OUT=build/signoff-checks
mkdir -p "$OUT"
passed=0
open=0
failed=0
failures=()
opens=()
own=()

# A failed own check is open when each item it fails has a row own:CHECK:ITEM
# in signoff/pending (tests/open_items.py); the sign-off command is open when
# it ends SIGNOFF OPEN. Anything else that fails, fails.
step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  rm -f "$OUT/$name.open"
  "$@" > "$OUT/$name.log" 2>&1
  verdict "$name" $? $((SECONDS - start))
}

verdict() {
  local name=$1 rc=$2 secs=$3
  [ "$name" != signoff ] && own+=("$name=$OUT/$name.log")
  if [ "$rc" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS $name ($secs s)"
  elif [ "$name" = signoff ] && grep -q "^SIGNOFF OPEN" "$OUT/signoff.log"; then
    open=$((open + 1))
    opens+=("$name")
    echo "OPEN $name ($secs s): every failed check is on the pending list"
  elif [ "$name" != signoff ] && python3 tests/open_items.py verdict "$name" "$OUT/$name.log" > "$OUT/$name.open" 2>&1; then
    open=$((open + 1))
    opens+=("$name")
    echo "OPEN $name ($secs s), each failing item pending:"
    cat "$OUT/$name.open"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($secs s), last lines of $OUT/$name.log:"
    tail -15 "$OUT/$name.log"
    [ -f "$OUT/$name.open" ] && cat "$OUT/$name.open"
  fi
}

# The whole run records its figures in runs/signoff.csv. Only SIGNOFF PASS is
# signed off; SIGNOFF OPEN exits 0 and counts as open.
SIGNOFF_CORES=${SIGNOFF_CORES:-10}
signoff_whole() {
  signoff run signoff/cimbalom_mud.toml --record -j "$SIGNOFF_CORES" --out build/signoff/cimbalom_mud &&
    grep -q "^SIGNOFF PASS" "$OUT/signoff.log"
}

# The committed feed points must be the ones of this layout.
feed_points() {
  make --no-print-directory feed-points FEED_DB="$RESULTS/6_final.odb" &&
    git diff --exit-code signoff/cimbalom_mud.sources.toml
}

# The feed points come first, since the sign-off run reads them.
step feed_points feed_points

# SIGN-OFF COMMAND, in the background while the own checks run: its ir check
# alone takes about an hour.
echo "=== signoff (in the background)"
signoff_start=$SECONDS
rm -f "$OUT/signoff.open"
signoff_whole > "$OUT/signoff.log" 2>&1 &
signoff_pid=$!

# OWN CHECKS
step four_state bash tests/four_state/run.sh
step scan bash tests/scan/run.sh "$RESULTS/6_final.v" build/signoff-checks/scan
step scan_selftest bash tests/scan/selftest.sh "$RESULTS/6_final.v" build/signoff-checks/scan_selftest
step product_rules make --no-print-directory report-product-rules
step clocks_ss make --no-print-directory report-clocks REPORT_CORNER=slow
step clocks_ff make --no-print-directory report-clocks REPORT_CORNER=fast
step vt make --no-print-directory report-vt
step metal_rules make --no-print-directory metal-rules
step metal_rules_selftest make --no-print-directory metal-rules-selftest
step reports_selftest make --no-print-directory report-selftest
step power make --no-print-directory power-ratio
step power_selftest make --no-print-directory power-selftest
step views make --no-print-directory handoff VIEW_RUN="$RUN_NAME"
step views_selftest make --no-print-directory views-selftest

echo "=== signoff"
wait "$signoff_pid"
verdict signoff $? $((SECONDS - signoff_start))

# A pending row of the project's own under which nothing fails is stale.
echo "=== pending rows"
if python3 tests/open_items.py stale "${own[@]}" > "$OUT/pending_rows.log" 2>&1; then
  passed=$((passed + 1))
  echo "PASS pending rows: each own row matches a failing item"
else
  failed=$((failed + 1))
  failures+=("pending_rows")
  echo "FAIL pending rows:"
  cat "$OUT/pending_rows.log"
fi

echo
echo "SIGN-OFF CHECKS: $passed passed, $open open, $failed failed"
if [ "$failed" -gt 0 ]; then
  echo "Failed: ${failures[*]}"
  echo "SIGN-OFF CHECKS FAIL"
  exit 1
fi
if [ "$open" -gt 0 ]; then
  echo "Open (pending): ${opens[*]}"
  echo "SIGN-OFF CHECKS OPEN"
  exit 0
fi
echo "SIGN-OFF CHECKS PASS"
