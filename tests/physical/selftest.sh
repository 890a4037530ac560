#!/usr/bin/env bash
# Usage: tests/physical/selftest.sh DATABASE [WORK_DIR]
set -u

repo=$(cd "$(dirname "$0")/../.." && pwd)
good_db=$(realpath "${1:?usage: selftest.sh DATABASE [WORK_DIR]}")
work=$(mkdir -p "${2:-$repo/build/reports-dev/selftest}" && cd "${2:-$repo/build/reports-dev/selftest}" && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
platform=${PLATFORM_DIR:-$repo/build/flow/platform/asap7}
openroad=(openroad -threads 2 -no_splash -exit)
caught=0
missed=0

if [ ! -r "$good_db" ]; then
  echo "FAIL selftest: cannot read $good_db"
  exit 1
fi

# RUNNERS
run_openroad() {
  local log=$1 script=$2
  shift 2
  env "$@" "${openroad[@]}" "$repo/flow/$script" >"$work/$log.log" 2>&1
}

run_clocks() {
  local log=$1 db=$2
  make --no-print-directory -C "$flow_home" \
    DESIGN_CONFIG="$repo/flow/config.mk" WORK_HOME="$work/orfs" PLATFORM_DIR="$platform" \
    DESIGN_JSON="$repo/design.json" NUM_CORES=2 CORNERS=slow \
    run RUN_SCRIPT="$repo/flow/report_clocks.tcl" RUN_LOG_NAME_STEM="$log" \
    REPORT_DB="$db" REPORT_ESTIMATE="${REPORT_ESTIMATE:-}" REPORT_SPEF= >"$work/$log.log" 2>&1
}

make_bad_copy() {
  local case=$1
  if ! run_openroad "edit_$case" report_selftest.tcl \
      SELFTEST_DB="$good_db" SELFTEST_CASE="$case" SELFTEST_OUT="$work/$case.odb"; then
    echo "FAIL selftest $case: the bad copy could not be built (see $work/edit_$case.log)"
    missed=$((missed + 1))
    return 1
  fi
  grep "^selftest $case:" "$work/edit_$case.log"
  return 0
}

# A fault counts as caught when the check exits non-zero on the bad copy with
# the expected FAIL line, and the good database does not already show it.
expect() {
  local case=$1 rc=$2 bad_log=$3 good_log=$4 pattern=$5
  if [ "$rc" -eq 0 ]; then
    echo "FAIL selftest $case: the check passed the bad copy"
    missed=$((missed + 1))
  elif ! grep -qE -- "$pattern" "$work/$bad_log.log"; then
    echo "FAIL selftest $case: no line matching '$pattern' in $work/$bad_log.log"
    missed=$((missed + 1))
  elif grep -qE -- "$pattern" "$work/$good_log.log"; then
    echo "FAIL selftest $case: the good database already matches '$pattern'"
    missed=$((missed + 1))
  else
    echo "PASS selftest $case: $(grep -m1 -E -- "$pattern" "$work/$bad_log.log")"
    caught=$((caught + 1))
  fi
}

escape() {
  printf '%s' "$1" | sed 's/[][\.*^$(){}+?|]/\\&/g'
}

# GOOD DATABASE
run_openroad good_product report_product_rules.tcl REPORT_DB="$good_db"
echo "good database, product rules: $(tail -n 1 "$work/good_product.log")"
run_openroad good_vt report_vt.tcl REPORT_DB="$good_db"
echo "good database, VT share: $(tail -n 1 "$work/good_vt.log")"
run_clocks good_clocks "$good_db"
echo "good database, clocks at slow: $(grep -E '^(PASS|FAIL) report_clocks' "$work/good_clocks.log" | tail -n 1)"

# PADDING
if make_bad_copy padding; then
  run_openroad bad_padding report_product_rules.tcl REPORT_DB="$work/padding.odb"
  expect padding $? bad_padding good_product '^FAIL padding: [0-9]+ of'
fi

# RESERVED TRACKS
if make_bad_copy tracks; then
  run_openroad bad_tracks report_product_rules.tcl REPORT_DB="$work/tracks.odb"
  rc=$?
  expect "tracks M6 strap" $rc bad_tracks good_product '^FAIL tracks: [0-9]+ shapes? on M6 .*special'
  expect "tracks M6 obstruction" $rc bad_tracks good_product '^FAIL tracks: [0-9]+ shapes? on M6 .*obstruction'
  expect "tracks M7 wire" $rc bad_tracks good_product '^FAIL tracks: [0-9]+ shapes? on M7 .*wire'
  expect "tracks M7 macro" $rc bad_tracks good_product '^FAIL tracks: [0-9]+ macro shapes? on M7'
fi

# CLOCK TRUNK
if make_bad_copy trunk; then
  run_openroad bad_trunk report_product_rules.tcl REPORT_DB="$work/trunk.odb"
  expect trunk $? bad_trunk good_product '^FAIL trunk: [0-9.]+% of [0-9.]+ um on'
fi

# SLVT SHARE
if make_bad_copy vt; then
  run_openroad bad_vt report_vt.tcl REPORT_DB="$work/vt.odb"
  expect vt $? bad_vt good_vt '^FAIL vt: SLVT is'
fi

# CLOCK SKEW AND SRAM CLOCK
if make_bad_copy clock; then
  register=$(sed -n 's/^selftest clock: 16 buffers ahead of //p' "$work/edit_clock.log")
  sram=$(sed -n 's/^selftest clock: \(.*\)\/clk moved onto .*/\1/p' "$work/edit_clock.log")
  run_clocks bad_clocks "$work/clock.odb"
  rc=$?
  expect "clock latency" $rc bad_clocks good_clocks "insertion delay: .* at $(escape "$register")\$"

  # The good database may already miss the skew target, so the skew must
  # also have grown by more than 100 ps.
  good_skew=$(sed -n 's/^ *clk_core skew: \([0-9.]*\) ps.*/\1/p' "$work/good_clocks.log")
  bad_skew=$(sed -n 's/^ *clk_core skew: \([0-9.]*\) ps.*/\1/p' "$work/bad_clocks.log")
  if [ "$rc" -ne 0 ] && [ -n "$good_skew" ] && [ -n "$bad_skew" ] && grep -q '^FAIL skew: clk_core' "$work/bad_clocks.log" \
      && awk -v bad="$bad_skew" -v good="$good_skew" 'BEGIN { exit !(bad > good + 100) }'; then
    echo "PASS selftest clock skew: $(grep -m1 '^FAIL skew: clk_core' "$work/bad_clocks.log") (good database $good_skew ps)"
    caught=$((caught + 1))
  else
    echo "FAIL selftest clock skew: skew ${bad_skew:-unknown} ps on the bad copy, ${good_skew:-unknown} ps on the good database"
    missed=$((missed + 1))
  fi

  # The same holds for the lead of the SRAM that was moved.
  good_lead=$(awk -v sram="$sram" '$1 == sram { print $7 }' "$work/good_clocks.log")
  bad_lead=$(awk -v sram="$sram" '$1 == sram { print $7 }' "$work/bad_clocks.log")
  if [ "$rc" -ne 0 ] && [ -n "$good_lead" ] && [ -n "$bad_lead" ] \
      && grep -q "^FAIL sram: $(escape "$sram") at slow" "$work/bad_clocks.log" \
      && awk -v bad="$bad_lead" -v good="$good_lead" 'BEGIN { exit !(bad > good + 100) }'; then
    echo "PASS selftest SRAM clock: $(grep -m1 "^FAIL sram: $(escape "$sram")" "$work/bad_clocks.log") (good database $good_lead ps)"
    caught=$((caught + 1))
  else
    echo "FAIL selftest SRAM clock: lead of $sram ${bad_lead:-unknown} ps on the bad copy, ${good_lead:-unknown} ps on the good database"
    missed=$((missed + 1))
  fi
fi

if [ "$missed" -gt 0 ]; then
  echo "FAIL selftest: $caught faults caught, $missed missed"
  exit 1
fi
echo "PASS selftest: all $caught faults caught"
