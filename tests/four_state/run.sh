#!/usr/bin/env bash
# Builds the RTL with Icarus and runs the four-state reset check, then its self-test.
set -euo pipefail
cd "$(dirname "$0")/../.."
out=build/four_state
mkdir -p "$out"
command -v iverilog >/dev/null || { echo "four-state: iverilog is not installed"; exit 1; }
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
iverilog -g2012 -o "$out/reset_x.vvp" -s reset_x_tb $files sim/ICGx2_ASAP7_75t_SL.v sram/*.sv tests/four_state/reset_x_tb.sv

vvp -n "$out/reset_x.vvp" > "$out/reset_x.log" 2>&1 || true
cat "$out/reset_x.log"
grep -q "^FOUR-STATE PASS" "$out/reset_x.log" || { echo "four-state: check failed"; exit 1; }

# Without reset the check must fail
vvp -n "$out/reset_x.vvp" +no_reset > "$out/selftest.log" 2>&1 || true
if grep -q "^FOUR-STATE FAIL" "$out/selftest.log"; then
  echo "four-state self-test: unknown outputs without reset were caught"
else
  echo "four-state self-test: FAIL, unknown outputs without reset were not caught"
  exit 1
fi
