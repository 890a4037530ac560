#!/usr/bin/env bash
set -euo pipefail
# Paths given on the command line are taken from the caller's directory.
arguments=()
for argument in "$@"; do
  arguments+=("$(realpath -m "$argument")")
done
set -- "${arguments[@]}"
cd "$(dirname "$0")/../.."

netlist=${1:-build/flow/results/asap7/cimbalom_mud/base/6_final.v}
out=${2:-build/scan-dev/selftest}
cut_chain=5                                  # SI of the middle flop tied low
hold_chain=14                                # SE of the middle flop tied low
failures=0

fault() {
  echo "FAIL $*"
  failures=$((failures + 1))
}

[ -f "$netlist" ] || { echo "FAIL netlist $netlist not found"; echo "SELFTEST FAIL"; exit 1; }
mkdir -p "$out"

# MISSING NETLIST
if tests/scan/run.sh "$out/missing.v" "$out/missing" > "$out/missing.log" 2>&1; then
  fault "run.sh passed on a missing netlist"
elif ! grep -q "^FAIL netlist .* not found" "$out/missing.log"; then
  fault "run.sh failed on a missing netlist without saying so"
fi

# CUT CHAIN AND SCAN ENABLE OFF ON ONE FLOP
# The constant SI is a fault of the chain trace. The flop with SE low keeps
# the trace intact and must be caught by the shift itself.
python3 tests/scan/scan_chains.py break "$netlist" "$out/faults.v" --tie-si $cut_chain --tie-se $hold_chain
if tests/scan/run.sh "$out/faults.v" "$out/faults" > "$out/faults.log" 2>&1; then
  fault "run.sh passed on the netlist with two broken chains"
fi
grep -q "^FAIL chain $cut_chain: link into .* is driven by constant 1'b0" "$out/faults.log" ||
  fault "trace did not report the constant SI on chain $cut_chain"
for chain in $(seq 0 15); do
  line=$(grep -E "^(PASS|FAIL) chain +$chain " "$out/faults.log" || true)
  if [ "$chain" -eq "$cut_chain" ] || [ "$chain" -eq "$hold_chain" ]; then
    expected=FAIL
  else
    expected=PASS
  fi
  [ "${line%% *}" = "$expected" ] || fault "chain $chain: expected $expected, got '${line:-no result}'"
done
grep -qE "^FAIL chain +$hold_chain .*first error at shift" "$out/faults.log" ||
  fault "shift did not report an error on chain $hold_chain"
tail -n 1 "$out/faults.log" | grep -q "^SCAN FAIL" || fault "run.sh did not end with SCAN FAIL"

# NO SYNTHESIZED CLOCK GATE ON ANY CHAIN
python3 tests/scan/scan_chains.py break "$netlist" "$out/bypass.v" --bypass-gates
if python3 tests/scan/scan_chains.py prepare "$out/bypass.v" "$out/bypass" > "$out/bypass.log" 2>&1; then
  fault "trace passed with every synthesized clock gate bypassed"
elif ! grep -q "^FAIL no chain passes through a synthesized clock gate" "$out/bypass.log"; then
  fault "trace failed on the bypassed gates for another reason"
  tail -5 "$out/bypass.log"
fi

if [ "$failures" -gt 0 ]; then
  echo "SELFTEST FAIL"
  exit 1
fi
echo "SELFTEST PASS: missing netlist, constant SI on chain $cut_chain, SE low on chain $hold_chain" \
  "and bypassed synthesized gates were all rejected"
