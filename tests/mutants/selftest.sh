#!/usr/bin/env bash
# Shows that each mutant proof fails on a bad input, and for the expected reason.
set -uo pipefail
# Paths given on the command line are taken from the caller's directory.
arguments=()
for argument in "$@"; do
  arguments+=("$(realpath -m "$argument")")
done
set -- "${arguments[@]}"
cd "$(dirname "$0")/../.."

out=${1:-build/mutants-proofs/selftest}
failures=0
mkdir -p "$out"
start=$SECONDS

fault() {
  echo "FAIL $*"
  failures=$((failures + 1))
}

# Runs one case; passes when the result is the expected status and, for FAIL,
# when the trace from reset breaks an assertion whose label matches.
expect() {
  local name=$1 status=$2 labels=$3
  shift 3
  python3 tests/mutants/proof.py "$@" > "$out/$name.log" 2>&1
  local line
  line=$(grep "^RESULT " "$out/$name.log" | tail -n 1)
  read -r _ got seconds failed <<< "${line:-RESULT NONE 0 -}"
  if [ "$got" != "$status" ]; then
    fault "$name: $got where $status was expected, see $out/$name.log"
  elif [ "$status" = FAIL ] && ! tr ',' '\n' <<< "$failed" | grep -qE "^($labels)@[0-9]+$"; then
    fault "$name: failed on $failed, not on $labels"
  else
    printf "ok   %-24s %-8s %4s s  %s\n" "$name" "$got" "$seconds" "$failed"
  fi
}

# OBSERVABLE FAULTS
# Each is added to its survivor's mutation, so that the invariants about the
# survivor still hold and only the output comparison can break.
expect divider_fault FAIL output_busy divider_hold "$out/divider_fault" --fault
expect issued_fault FAIL output_end_valid issued_reset "$out/issued_fault" --fault
expect arriving_fault FAIL output_out_valid arriving_reset "$out/arriving_fault" --fault
expect select_fault FAIL output_out_valid buffer_select "$out/select_fault" --fault

# SHORT RESETS
# Two-cycle resets leave stray pairs in issued. The proof must fail, and a
# search on the outputs alone must find one that differs.
expect issued_short FAIL "register_issued|output_[a-z_0-9]+" issued_reset "$out/issued_short" --minimum 2
expect issued_short_outputs FAIL "output_[a-z_0-9]+" issued_reset "$out/issued_short_outputs" \
  --minimum 2 --outputs-only --mode bmc --depth 8

# UNDECIDED AND TIMED-OUT PROOFS
# One step of induction does not close the divider proof.
expect divider_undecided UNKNOWN "" divider_hold "$out/divider_undecided" --depth 1
expect select_timeout TIMEOUT "" buffer_select "$out/select_timeout" --timeout 5

# MUTATION TEXT NOT FOUND
changed="$out/despreader_changed.sv"
sed -e "s/      issued       <= '0;/      issued       <= 7'd0;/" rtl/despreader.sv > "$changed"
if cmp -s rtl/despreader.sv "$changed"; then
  fault "issued_missing: the reset line of issued was not found to change"
else
  expect issued_missing ERROR "" issued_reset "$out/issued_missing" --source "$changed"
  grep -q "the text to replace is found 0 times" "$out/issued_missing.log" ||
    fault "issued_missing: the build did not say that the mutation text is missing"
fi

echo "wall time: $((SECONDS - start)) s"
if [ "$failures" -gt 0 ]; then
  echo "SELFTEST FAIL"
  exit 1
fi
echo "SELFTEST PASS: observable faults, short resets, an undecided and a timed-out proof" \
  "and a missing mutation text were all rejected"
