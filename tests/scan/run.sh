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
out=${2:-build/scan-dev/shift}
sim_limit=${SCAN_SIM_LIMIT:-1200}

verdict_fail() {
  echo "FAIL $*"
  echo "SCAN FAIL"
  exit 1
}

# INPUTS AND TOOLS
[ -f "$netlist" ] || verdict_fail "netlist $netlist not found"
for tool in python3 iverilog vvp timeout; do
  command -v "$tool" >/dev/null || verdict_fail "$tool is not installed"
done
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
kit_models=$(ls "$kit"/asap7sc7p5t_*_RVT_*.v 2>/dev/null || true)
[ "$(echo "$kit_models" | grep -c SEQ)" -eq 1 ] || verdict_fail "no ASAP7 cell models in $kit"
mkdir -p "$out"
start=$SECONDS

# CHAIN TRACE AND SIMULATION NETLIST
# Exit status 2 is a trace fault: the table marks that chain and the other
# chains are still simulated.
trace_status=0
python3 tests/scan/scan_chains.py prepare "$netlist" "$out" > "$out/trace.log" 2>&1 || trace_status=$?
cat "$out/trace.log"
[ "$trace_status" -le 2 ] && [ -f "$out/chains.txt" ] || verdict_fail "chain trace did not run (status $trace_status)"
echo "trace: $((SECONDS - start)) s"

# COMPILE
# shellcheck disable=SC2086
if ! iverilog -g2012 -o "$out/shift.vvp" -s scan_shift_tb tests/scan/scan_shift_tb.sv "$out/netlist.v" \
    tests/scan/scan_flops.v $kit_models sram/*.sv > "$out/compile.log" 2>&1; then
  grep -v "sorry: ifnone\|Timing checks are not supported" "$out/compile.log" | tail -20
  verdict_fail "netlist does not compile, see $out/compile.log"
fi
echo "compile: $((SECONDS - start)) s"

# SHIFT, THREE CHAIN GROUPS IN PARALLEL
# Chain k is checked in group k mod 3. The other chains shift zeros in that
# run, which keeps the toggle rate and the run time down.
pids=()
for group in 0 1 2; do
  mask=0
  for chain in $(seq $group 3 15); do
    mask=$((mask | (1 << chain)))
  done
  timeout "$sim_limit" vvp -n "$out/shift.vvp" +chains="$out/chains.txt" "+active=$(printf %x $mask)" \
    > "$out/shift_$group.log" 2>&1 &
  pids+=($!)
done
sim_failed=0
for group in 0 1 2; do
  status=0
  wait "${pids[$group]}" || status=$?
  if [ "$status" -ne 0 ]; then
    echo "FAIL shift group $group exited with status $status (124 is the $sim_limit s time-out)"
    sim_failed=1
  elif ! grep -q "^SHIFT PASS\|^SHIFT FAIL" "$out/shift_$group.log"; then
    echo "FAIL shift group $group ended without a verdict, see $out/shift_$group.log"
    sim_failed=1
  fi
  grep "^FAIL" "$out/shift_$group.log" | grep -v "^FAIL chain" || true
done
echo "shift: $((SECONDS - start)) s"

# REPORT
echo "chain  length  clock     synthesized-gated  checked  errors  unknown"
grep -h "^PASS chain\|^FAIL chain" "$out"/shift_[012].log | sort -k3,3n > "$out/chains.log" || true
cat "$out/chains.log"
passed=$(grep -c "^PASS chain" "$out/chains.log" || true)
reported=$(wc -l < "$out/chains.log")
if [ "$reported" -ne 16 ]; then
  echo "FAIL $reported chain results instead of 16"
  sim_failed=1
fi
if [ "$trace_status" -ne 0 ] || [ "$sim_failed" -ne 0 ] || [ "$passed" -ne 16 ]; then
  echo "SCAN FAIL"
  exit 1
fi
echo "SCAN PASS"
