#!/usr/bin/env bash
# Proves that four surviving mutants change no output that the block uses.
set -uo pipefail
# Paths given on the command line are taken from the caller's directory.
arguments=()
for argument in "$@"; do
  arguments+=("$(realpath -m "$argument")")
done
set -- "${arguments[@]}"
cd "$(dirname "$0")/../.."

out=${1:-build/mutants-proofs}
proofs=(buffer_select arriving_reset issued_reset divider_hold)   # longest first

verdict_fail() {
  echo "FAIL $*"
  echo "MUTANT PROOFS FAIL"
  exit 1
}

# TOOLS
for tool in python3 yosys sby yosys-smtbmc yices-smt2 z3; do
  command -v "$tool" >/dev/null || verdict_fail "$tool is not installed"
done
yosys -q -p "help read_slang" >/dev/null 2>&1 || verdict_fail "yosys has no read_slang"
mkdir -p "$out"
start=$SECONDS

# PROOFS, ALL AT ONCE
# Each sby run starts two solvers, base case and induction.
pids=()
for proof in "${proofs[@]}"; do
  python3 tests/mutants/proof.py "$proof" "$out/$proof" > "$out/$proof.log" 2>&1 &
  pids+=($!)
done
for index in "${!proofs[@]}"; do
  wait "${pids[$index]}" || true
done

# REPORT
failed=0
printf "%-16s %-8s %8s  %s\n" proof result seconds "failed assertions"
for proof in "${proofs[@]}"; do
  line=$(grep "^RESULT " "$out/$proof.log" | tail -n 1)
  read -r _ status seconds failures <<< "${line:-RESULT NONE 0 -}"
  printf "%-16s %-8s %8s  %s\n" "$proof" "$status" "$seconds" "$failures"
  if [ "$status" != PASS ]; then
    failed=1
    echo "FAIL $proof: $status, see $out/$proof.log and $out/$proof/sby.log"
    grep -v "^RESULT " "$out/$proof.log" | tail -n 5
  fi
done
echo "wall time: $((SECONDS - start)) s"
if [ "$failed" -ne 0 ]; then
  echo "MUTANT PROOFS FAIL"
  exit 1
fi
echo "MUTANT PROOFS PASS"
