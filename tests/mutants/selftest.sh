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

# OBSERVABLE NEIGHBOURS
# Bit 0 of bank 3's arriving_index stuck at 0 moves the bank's second read to
# the first entry, which a lane reads; D without its fresh start at a block's
# first words carries the last block's sums into the noise floor.
expect index_fault FAIL "register_prefetched_0_[37]" arriving_index "$out/index_fault" --fault
expect index_fault_outputs FAIL "output_lane_pilots_[01]" arriving_index "$out/index_fault_outputs" \
  --fault --outputs-only --mode bmc --depth 16
expect leak_fault FAIL "register_residual_[0-9]+|register_pending_[0-9]+" leak_step "$out/leak_fault" --fault

# INPUTS OUT OF PROTOCOL
# Without the despreader's order of combine words the leak-step proof must not close.
expect leak_unassumed UNKNOWN "" leak_step "$out/leak_unassumed" --no-assume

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

# SHARED SIGNAL THAT MAY DIFFER
# noise_sum reads residual, whose entries may differ between the copies.
expect leak_share ERROR "" leak_step "$out/leak_share" --share noise_sum
grep -q "depends on bit [0-9]* of residual, which may differ" "$out/leak_share.log" ||
  fault "leak_share: the build did not name residual as the register that may differ"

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
echo "SELFTEST PASS: observable faults, short resets, inputs out of protocol, an undecided and a timed-out" \
  "proof, an unsafe shared signal and a missing mutation text were all rejected"
