#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."
run=tests/power/run.sh
out=${POWER_OUT:-build/power-dev}
checks=$out/selftest
mkdir -p "$checks"

# The arguments (--estimate, --netlist, --odb, --spef) are those of the run under test
if [ ! -f "$out/vcd/netlist.md5" ]; then
  POWER_OUT=$out $run "$@" > "$out/run.log" 2>&1 || true
fi
[ -f "$out/vcd/netlist.md5" ] || { echo "FAIL power self-test: no activity in $out/vcd, see $out/run.log"; exit 1; }

netlist_of() {
  local netlist=${POWER_NETLIST:-build/flow/results/asap7/cimbalom_mud/base/6_final.v}
  while [ $# -gt 0 ]; do
    [ "$1" = --netlist ] && [ $# -ge 2 ] && netlist=$2
    shift
  done
  echo "$netlist"
}

failures=0
expect_failure() {
  local name=$1 pattern=$2
  shift 2
  if "$@" > "$checks/$name.log" 2>&1; then
    echo "FAIL power self-test $name: the check passed"
    failures=$((failures + 1))
  elif ! grep -q "$pattern" "$checks/$name.log"; then
    echo "FAIL power self-test $name: the check failed without '$pattern', see $checks/$name.log"
    failures=$((failures + 1))
  else
    echo "power self-test $name: caught ($(grep -m1 "$pattern" "$checks/$name.log"))"
  fi
}

# MISSING NETLIST
expect_failure missing "^FAIL power: missing" \
  env POWER_OUT="$checks/missing" $run "$@" --netlist "$checks/no_such_netlist.v"

# IDLE FIGURE FROM THE LOAD WINDOW
expect_failure swapped "^POWER FAIL" \
  env POWER_OUT="$checks/swapped" $run "$@" --activity "$out/vcd" --idle-window load

# ACTIVITY READ UNDER THE WRONG SCOPE
expect_failure unannotated "^FAIL power: .* annotates" \
  env POWER_OUT="$checks/unannotated" POWER_SCOPE=TOP/cimbalom_tb/nowhere $run "$@" --activity "$out/vcd"

# ROOT CLOCK GATES HELD OPEN
# This one simulates an edited netlist again (about 16 minutes), so it runs on request.
cases=3
if [ "${POWER_SELFTEST_OPEN_GATES:-0}" = 1 ]; then
  cases=4
  python3 tests/power/power.py open-gates "$(netlist_of "$@")" "$checks/open_gates.v" > /dev/null \
    || { echo "FAIL power self-test open_gates: cannot edit the netlist"; exit 1; }
  expect_failure open_gates "^POWER FAIL" \
    env POWER_OUT="$checks/open_gates" $run "$@" --netlist "$checks/open_gates.v"
fi

[ $failures = 0 ] || exit 1
echo "power self-test: $cases of $cases bad inputs caught"
