#!/usr/bin/env bash
# Proves that the surviving mutants change no output that the block uses.
set -uo pipefail
# A folder given on the command line is taken from the caller's directory.
out=build/mutants-proofs
if [ $# -ge 1 ]; then
  out=$(realpath -m "$1")
fi
parallel=${2:-0}   # proofs at a time, two solvers each; 0 runs all at once
cd "$(dirname "$0")/../.."
proofs=(issued_reset buffer_select arriving_reset arriving_index leak_step divider_hold)   # longest first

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

# PROOFS
# Each sby run starts two solvers, base case and induction.
for proof in "${proofs[@]}"; do
  while [ "$parallel" -gt 0 ] && [ "$(jobs -rp | wc -l)" -ge "$parallel" ]; do
    wait -n || true
  done
  python3 tests/mutants/proof.py "$proof" "$out/$proof" > "$out/$proof.log" 2>&1 &
done
wait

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
