#!/usr/bin/env bash
# Usage: tests/physical/compliance_selftest.sh DATABASE [WORK_DIR]
set -u

repo=$(cd "$(dirname "$0")/../.." && pwd)
good_db=$(realpath "${1:?usage: compliance_selftest.sh DATABASE [WORK_DIR]}")
work=$(mkdir -p "${2:-$repo/build/compliance-selftest}" && cd "${2:-$repo/build/compliance-selftest}" && pwd)
generator=(python3 "$repo/flow/compliance_report.py" --run selftest)
caught=0
missed=0

if [ ! -r "$good_db" ]; then
  echo "FAIL selftest: cannot read $good_db"
  exit 1
fi
rm -f "$work"/*.rst

# GOOD DATABASE
# A layout may fail a rule, so exit 1 with a written report is a good result.
"${generator[@]}" --db "$good_db" --log "$work/good.log" --out "$work/good.rst" >"$work/good.out" 2>&1
rc=$?
if [ "$rc" -gt 1 ] || [ ! -s "$work/good.rst" ]; then
  echo "FAIL selftest good: no report from the good database (exit $rc, see $work/good.out)"
  exit 1
fi
echo "PASS selftest good: exit $rc, $(tail -n 1 "$work/good.out")"

# A case is caught when the generator exits 2, writes no report and names the
# fault.
expect_refused() {
  local case=$1 rc=$2 pattern=$3
  if [ "$rc" -ne 2 ]; then
    echo "FAIL selftest $case: exit $rc, expected 2"
    missed=$((missed + 1))
  elif [ -e "$work/$case.rst" ]; then
    echo "FAIL selftest $case: a report was written"
    missed=$((missed + 1))
  elif ! grep -qE -- "$pattern" "$work/$case.out"; then
    echo "FAIL selftest $case: no message matching '$pattern' in $work/$case.out"
    missed=$((missed + 1))
  else
    echo "PASS selftest $case: $(grep -m1 -E -- "$pattern" "$work/$case.out")"
    caught=$((caught + 1))
  fi
}

from_log() {
  local case=$1
  "${generator[@]}" --db "$good_db" --from-log "$work/$case.log" --out "$work/$case.rst" >"$work/$case.out" 2>&1
}

# DOCTORED OUTPUT
cut_at=$(grep -n '^RULE trunk begin' "$work/good.log" | cut -d: -f1)
head -n "$((cut_at + 3))" "$work/good.log" >"$work/truncated.log"
from_log truncated
expect_refused truncated $? 'ends inside the trunk section'

sed '/^RULE trunk begin/,/^RULE trunk result/d' "$work/good.log" >"$work/no_section.log"
from_log no_section
expect_refused no_section $? 'has no trunk section'

sed '/^RULE padding begin/a\      padding: 12 cells skipped' "$work/good.log" >"$work/unparsed.log"
from_log unparsed
expect_refused unparsed $? 'unparsed line in the padding section'

sed '/^RULE trunk result/{s/verdict=PASS/verdict=TEMP/;s/verdict=FAIL/verdict=PASS/;s/verdict=TEMP/verdict=FAIL/}' \
  "$work/good.log" >"$work/verdict.log"
from_log verdict
expect_refused verdict $? 'trunk: verdict (PASS|FAIL) against the figures'

sed '/^RULE tracks M6 /s/ figure=[0-9]* / figure=7 /' "$work/good.log" >"$work/figure.log"
from_log figure
expect_refused figure $? 'tracks M6: figure is not the sum'

# TOOL CRASHES
# The stubs stand in for OpenROAD: one prints the whole good output and then
# dies on a signal, the other stops halfway with an abort status.
printf '#!/bin/sh\ncat "%s"\nkill -SEGV $$\n' "$work/good.log" >"$work/segfault.sh"
printf '#!/bin/sh\nhead -n %d "%s"\nexit 134\n' "$((cut_at - 1))" "$work/good.log" >"$work/abort.sh"
chmod +x "$work/segfault.sh" "$work/abort.sh"
"${generator[@]}" --db "$good_db" --tool "$work/segfault.sh" --log "$work/segfault.log" --out "$work/segfault.rst" \
  >"$work/segfault.out" 2>&1
expect_refused segfault $? 'killed by signal 11'
"${generator[@]}" --db "$good_db" --tool "$work/abort.sh" --log "$work/abort.log" --out "$work/abort.rst" \
  >"$work/abort.out" 2>&1
expect_refused abort $? 'has no trunk section'

# OpenROAD itself on a database cut to its first 16 MB
head -c 16777216 "$good_db" >"$work/corrupt.odb"
"${generator[@]}" --db "$work/corrupt.odb" --log "$work/corrupt.log" --out "$work/corrupt.rst" >"$work/corrupt.out" 2>&1
expect_refused corrupt $? 'FAIL, no report written'
rm -f "$work/corrupt.odb"

# BAD DATABASE
# An inverter moved against a scan flop must give a written report that says
# FAIL for padding.
if env SELFTEST_DB="$good_db" SELFTEST_CASE=padding SELFTEST_OUT="$work/padding.odb" \
    openroad -threads 2 -no_splash -exit "$repo/flow/report_selftest.tcl" >"$work/edit_padding.log" 2>&1; then
  "${generator[@]}" --db "$work/padding.odb" --log "$work/padding.log" --out "$work/padding.rst" >"$work/padding.out" 2>&1
  rc=$?
  verdict=$(awk '/^Padding$/ { found = 1 } found && /^     - (PASS|FAIL)$/ { print $2; exit }' "$work/padding.rst" 2>/dev/null)
  if [ "$rc" -eq 1 ] && [ "$verdict" = FAIL ]; then
    echo "PASS selftest bad database: padding FAIL in the report ($(grep -m1 '^FAIL padding' "$work/padding.log"))"
    caught=$((caught + 1))
  else
    echo "FAIL selftest bad database: exit $rc, padding verdict '${verdict:-none}' (see $work/padding.out)"
    missed=$((missed + 1))
  fi
  rm -f "$work/padding.odb"
else
  echo "FAIL selftest bad database: the bad copy could not be built (see $work/edit_padding.log)"
  missed=$((missed + 1))
fi

if [ "$missed" -gt 0 ]; then
  echo "FAIL selftest: $caught faults caught, $missed missed"
  exit 1
fi
echo "PASS selftest: all $caught faults caught"
