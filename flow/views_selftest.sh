#!/usr/bin/env bash
# Usage: VIEW_DB=... flow/views_selftest.sh [VIEWS_FOLDER [SCRATCH_FOLDER]]
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
design=cimbalom_mud
views=$(realpath "${1:-$root/build/views}")
scratch=${2:-$views-selftest}
view_db=${VIEW_DB:-$root/build/flow/results/asap7/$design/base/6_final.odb}
driver=$root/flow/views.sh
files=("$design.v" "${design}_pg.v" "$design.lef" "$design.gds" "$design.odb"
  "${design}_func.sdc" "${design}_shift.sdc" manifest.txt)
for corner in ss tt ff; do
  files+=("${design}_func_$corner.lib" "${design}_func_${corner}_early.lib" "${design}_func_${corner}_ports.csv"
    "${design}_$corner.spef")
done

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

check() {
  expect "$1" "$2" "$driver" --check "$scratch/case"
}

for file in "${files[@]}"; do
  fresh
  rm "$scratch/case/$file"
  check "missing_$file" "$file: missing"

  fresh
  size=$(stat -c %s "$intact/$file")
  head -c $((size / 2)) "$intact/$file" | replace "$file"
  check "cut_$file" "$file"
done

fresh
: | replace "$design.lef"
check "empty_$design.lef" "$design.lef: empty"

# Manifest
fresh
awk -v lef="$design.lef" '$1 == lef { $3 = substr($3, 2) substr($3, 1, 1) } { print }' \
  "$intact/manifest.txt" | replace manifest.txt
check "manifest_with_wrong_checksum" "manifest.txt: size or sha256 differs for $design.lef"

fresh
echo "not a view" > "$scratch/case/${design}_notes.txt"
check "file_outside_manifest" "manifest.txt: unlisted files"

# Abstract against the layout
fresh
sed '/^  PIN core_rst_n$/,/^  END core_rst_n$/d' "$intact/$design.lef" | replace "$design.lef"
check "lef_without_core_rst_n" "$design.lef: 1 netlist ports missing"

fresh
sed 's/^  SIZE 318.816 BY/  SIZE 318.912 BY/' "$intact/$design.lef" | replace "$design.lef"
check "lef_size_differs" "$design.lef: SIZE"

fresh
awk '/^  PIN core_clk$/ { pin = 1 } pin && /^ *RECT / { $2 = $2 + 0.048; $4 = $4 + 0.048; pin = 0 } { print }' \
  "$intact/$design.lef" | replace "$design.lef"
check "lef_pin_moved" "$design.lef: 1 pins have other shapes"

fresh
awk '/^  OBS$/ { obs = 1 } obs && /^    LAYER M7 ;$/ { print; print "     RECT  0 0 318.816 265.68 ;"; skip = 1; next }
  skip && /^     RECT/ { next } { skip = 0; print }' "$intact/$design.lef" | replace "$design.lef"
check "lef_reserved_m7_tracks_obstructed" "$design.lef: 997 of 997 reserved M7 tracks"

# Netlists
fresh
replace "${design}_pg.v" < "$intact/$design.v"
check "pg_netlist_without_supplies" "${design}_pg.v"

fresh
awk '!done && /^ DECAP/ { skip = 1 } skip { if (/;$/) { skip = 0; done = 1 } next } { print }' \
  "$intact/${design}_pg.v" | replace "${design}_pg.v"
check "pg_netlist_without_one_decap" "${design}_pg.v: [0-9]+ instances, the layout has"

# Timing models against the layout
fresh
python3 - "$intact/${design}_func_tt.lib" > "$scratch/scaled.lib" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
table = re.search(r'cell_rise\(\w+\) \{\s*index_1\("[^"]*"\);\s*values\("([^"]*)"\)', text)
scaled = ",".join(f"{float(value) * 1.1:.5f}" for value in table.group(1).split(","))
sys.stdout.write(text[:table.start(1)] + scaled + text[table.end(1):])
PYTHON
replace "${design}_func_tt.lib" < "$scratch/scaled.lib"
check "tt_clock_to_output_10_percent_late" "${design}_func_tt.lib: 1 arcs beyond tolerance"

fresh
python3 - "$intact/${design}_func_ss.lib" > "$scratch/setup.lib" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
arc = re.search(r'timing_type : setup_rising;\s*rise_constraint\(scalar\) \{\s*values\("([-\d.]+)"\)', text)
sys.stdout.write(text[:arc.start(1)] + f"{float(arc.group(1)) + 2.0:.5f}" + text[arc.end(1):])
PYTHON
replace "${design}_func_ss.lib" < "$scratch/setup.lib"
check "ss_setup_2_ps_off" "${design}_func_ss.lib: 1 arcs beyond tolerance"

fresh
sed 's/cimbalom_mud_func_ss/cimbalom_mud_func_ff/' "$intact/${design}_func_ss.lib" | replace "${design}_func_ff.lib"
check "ff_model_with_ss_delays" "${design}_func_ff.lib: [0-9]+ arcs beyond tolerance"

# Earliest models against the layout
fresh
sed 's/^library (cimbalom_mud_func_ff)/library (cimbalom_mud_func_ff_early)/' "$intact/${design}_func_ff.lib" \
  | replace "${design}_func_ff_early.lib"
check "ff_earliest_model_with_the_latest_delays" "${design}_func_ff_early.lib: [0-9]+ arcs beyond tolerance"

fresh
python3 - "$intact/${design}_func_tt_early.lib" > "$scratch/late.lib" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
table = re.search(r'cell_rise\(\w+\) \{\s*index_1\("[^"]*"\);\s*values\("([^"]*)"\)', text)
shifted = ",".join(f"{float(value) + 2.0:.5f}" for value in table.group(1).split(","))
sys.stdout.write(text[:table.start(1)] + shifted + text[table.end(1):])
PYTHON
replace "${design}_func_tt_early.lib" < "$scratch/late.lib"
check "tt_earliest_clock_to_output_2_ps_late" "${design}_func_tt_early.lib: 1 arcs beyond tolerance"

fresh
python3 - "$intact/${design}_func_ss_early.lib" > "$scratch/unpaired.lib" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
arc = re.search(r'\n      timing\(\) \{\n(?:(?!      \}\n).)*?timing_type : rising_edge;.*?\n      \}', text, re.S)
sys.stdout.write(text[:arc.start()] + text[arc.end():])
PYTHON
replace "${design}_func_ss_early.lib" < "$scratch/unpaired.lib"
check "ss_earliest_model_without_one_output_arc" "${design}_func_ss_early.lib: 2 timings of the layout have no arc"

# Earliest model beside the latest in OpenSTA
fresh
sed '0,/timing_type : rising_edge;/s//when : "scan_en";\n        timing_type : rising_edge;/' \
  "$intact/${design}_func_ss_early.lib" | replace "${design}_func_ss_early.lib"
check "ss_earliest_arc_under_a_condition" "${design}_func_ss_early.lib: OpenSTA does not time it as the minimum library"

fresh
grep -v ",latency_max," "$intact/${design}_func_ff_ports.csv" | grep -v "^# " > "$scratch/rows.csv"
{ cat "$scratch/rows.csv"; echo "# $(($(wc -l < "$scratch/rows.csv") - 1)) rows"; } | replace "${design}_func_ff_ports.csv"
check "ff_measurement_without_latency" "${design}_func_ff.lib: [0-9]+ arcs have no measurement"

fresh
sed '0,/timing_type : rising_edge;/s//timing_type rising_edge;/' "$intact/${design}_func_ss.lib" | replace "${design}_func_ss.lib"
check "ss_model_syntax_error" "read-back"

# Constraints
fresh
grep -v "create_clock -name clk_fft" "$intact/${design}_func.sdc" | replace "${design}_func.sdc"
check "func_sdc_without_clk_fft" "${design}_func.sdc"

fresh
sed '0,/^set_load/s//source extra_constraints.tcl\nset_load/' "$intact/${design}_shift.sdc" | replace "${design}_shift.sdc"
check "shift_sdc_sourcing_a_file" "${design}_shift.sdc: 1 lines are not SDC commands"

# Parasitics
fresh
awk '/^\*D_NET/ { nets++ } nets > 1000 && /^\*D_NET/ { skip = 1 } !skip' "$intact/${design}_ss.spef" | replace "${design}_ss.spef"
check "ss_spef_with_1000_nets" "${design}_ss.spef: 1000 \*D_NET"

fresh
expect "checker_without_python" "checker" env PYTHON=/nonexistent/python3 "$driver" --check "$scratch/case"
rm -rf "$scratch/case"

# DRIVER
echo "not a database" > "$scratch/broken.odb"
expect "driver_on_broken_database" "spef: the session stopped" \
  env VIEW_RUN=selftest VIEW_DB="$scratch/broken.odb" VIEW_DIR="$scratch/broken" "$driver"
expect "driver_time_limit" "spef: no result within 2 s" \
  env VIEW_RUN=selftest VIEW_DB="$view_db" VIEW_DIR="$scratch/limit" VIEW_TIMEOUT=2 "$driver"
expect "driver_without_database" "input" \
  env VIEW_RUN=selftest VIEW_DB="$scratch/none.odb" VIEW_DIR="$scratch/none" "$driver"
expect "driver_without_run_name" "input: VIEW_RUN" \
  env VIEW_RUN= VIEW_DB="$view_db" VIEW_DIR="$scratch/unnamed" "$driver"
rm -rf "$scratch/limit"

echo "selftest: $passed passed, $failed failed"
((failed == 0))
