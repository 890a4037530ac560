#!/usr/bin/env bash
# Usage: VIEW_DB=... flow/views_selftest.sh [VIEWS_FOLDER [SCRATCH_FOLDER]]
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
design=cimbalom_mud
views=$(realpath "${1:-$root/build/views}")
scratch=${2:-$views-selftest}
view_db=${VIEW_DB:-$root/build/flow/results/asap7/$design/base/6_final.odb}
driver=$root/flow/views.sh
files=("$design.v" "${design}_pg.v" "$design.lef" "${design}_func_ss.lib" "${design}_func_ff.lib"
  "$design.spef" "${design}_func.sdc" "${design}_shift.sdc" "$design.gds")

passed=0
failed=0
verdict() {
  if [[ $1 == PASS ]]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  echo "$1 $2"
}

# INTACT COPY
# Cases work on hard links of the views, and a file under test is replaced,
# never written through the link.
rm -rf "$scratch"
mkdir -p "$scratch"
scratch=$(cd "$scratch" && pwd)
intact=$scratch/intact
mkdir -p "$intact"
for file in "${files[@]}"; do
  if [[ -f $views/$file ]]; then
    ln "$views/$file" "$intact/$file" 2> /dev/null || cp "$views/$file" "$intact/$file"
  fi
done

# Before routing there is no GDS. A stand-in stream with an empty top cell
# lets the other cases run against a folder that passes.
if [[ ! -f $intact/$design.gds ]]; then
  echo "NOTE $views has no $design.gds, the cases use a stand-in stream"
  python3 - "$intact/$design.gds" <<'PYTHON'
import struct
import sys


def real(value):
    exponent = 64
    while value >= 1:
        value /= 16
        exponent += 1
    while value < 1 / 16:
        value *= 16
        exponent -= 1
    return bytes([exponent]) + int(round(value * (1 << 56))).to_bytes(7, "big")


def record(kind, data_type, payload=b""):
    if len(payload) % 2:
        payload += b"\0"
    return struct.pack(">HBB", len(payload) + 4, kind, data_type) + payload


dates = struct.pack(">12h", *([2000, 1, 1, 0, 0, 0] * 2))
outline = struct.pack(">10i", 0, 0, 311040, 0, 311040, 259200, 0, 259200, 0, 0)
stream = b"".join([
    record(0x00, 0x02, struct.pack(">h", 600)), record(0x01, 0x02, dates), record(0x02, 0x06, b"cimbalom_mud"),
    record(0x03, 0x05, real(1e-3) + real(1e-9)), record(0x05, 0x02, dates), record(0x06, 0x06, b"cimbalom_mud"),
    record(0x08, 0x00), record(0x0D, 0x02, struct.pack(">h", 235)), record(0x0E, 0x02, struct.pack(">h", 0)),
    record(0x10, 0x03, outline), record(0x11, 0x00), record(0x07, 0x00), record(0x04, 0x00),
])
open(sys.argv[1], "wb").write(stream)
PYTHON
fi

if "$driver" --check "$intact" > "$scratch/intact.log" 2>&1; then
  verdict PASS "intact: every check passes on $views"
else
  verdict FAIL "intact: the checks fail on the unchanged views, so no case can be judged:"
  grep "^FAIL" "$scratch/intact.log"
  exit 1
fi

# CASES
# Each case breaks one thing and must give a FAIL line that names it.
expect() {
  local name=$1
  local pattern=$2
  local log=$scratch/$name.log
  if "${@:3}" > "$log" 2>&1; then
    verdict FAIL "$name: exit 0"
  elif line=$(grep -m1 -E "^FAIL $pattern" "$log"); then
    verdict PASS "$name: $line"
  else
    verdict FAIL "$name: no line starting with FAIL $pattern, see $log"
  fi
}

fresh() {
  rm -rf "$scratch/case"
  cp -al "$intact" "$scratch/case"
}

replace() {
  rm -f "$scratch/case/$1"
  cat > "$scratch/case/$1"
}

for file in "${files[@]}"; do
  fresh
  rm "$scratch/case/$file"
  expect "missing_$file" "$file: missing" "$driver" --check "$scratch/case"

  fresh
  size=$(stat -c %s "$intact/$file")
  head -c $((size / 2)) "$intact/$file" | replace "$file"
  expect "cut_$file" "$file" "$driver" --check "$scratch/case"
done

fresh
: | replace "$design.lef"
expect "empty_$design.lef" "$design.lef: empty" "$driver" --check "$scratch/case"

fresh
sed '/^  PIN core_rst_n$/,/^  END core_rst_n$/d' "$intact/$design.lef" | replace "$design.lef"
expect "lef_without_core_rst_n" "$design.lef: 1 netlist ports missing" "$driver" --check "$scratch/case"

fresh
replace "${design}_pg.v" < "$intact/$design.v"
expect "pg_netlist_without_supplies" "${design}_pg.v" "$driver" --check "$scratch/case"

fresh
sed 's/cimbalom_mud_func_ss/cimbalom_mud_func_ff/' "$intact/${design}_func_ss.lib" | replace "${design}_func_ff.lib"
expect "ff_model_with_ss_delays" "${design}_func_ff.lib: clock to output" "$driver" --check "$scratch/case"

fresh
sed '0,/timing_type : rising_edge;/s//timing_type rising_edge;/' "$intact/${design}_func_ss.lib" | replace "${design}_func_ss.lib"
expect "ss_model_syntax_error" "read-back" "$driver" --check "$scratch/case"

fresh
grep -v "create_clock -name clk_fft" "$intact/${design}_func.sdc" | replace "${design}_func.sdc"
expect "func_sdc_without_clk_fft" "${design}_func.sdc" "$driver" --check "$scratch/case"

fresh
awk '/^\*D_NET/ { nets++ } nets > 1000 && /^\*D_NET/ { skip = 1 } !skip' "$intact/$design.spef" | replace "$design.spef"
expect "spef_with_1000_nets" "$design.spef: 1000 \*D_NET" "$driver" --check "$scratch/case"

fresh
expect "checker_without_python" "checker" env PYTHON=/nonexistent/python3 "$driver" --check "$scratch/case"
rm -rf "$scratch/case"

# DRIVER
echo "not a database" > "$scratch/broken.odb"
expect "driver_on_broken_database" "spef: the session stopped" \
  env VIEW_DB="$scratch/broken.odb" VIEW_DIR="$scratch/broken" "$driver"
expect "driver_time_limit" "spef: no result within 2 s" \
  env VIEW_DB="$view_db" VIEW_DIR="$scratch/limit" VIEW_TIMEOUT=2 "$driver"
expect "driver_without_database" "input" env VIEW_DB="$scratch/none.odb" VIEW_DIR="$scratch/none" "$driver"

echo "selftest: $passed passed, $failed failed"
((failed == 0))
