#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."
root=$PWD
here=$root/tests/power

fail() {
  echo "FAIL power: $*"
  exit 1
}

# INPUTS
results=build/flow/results/asap7/cimbalom_mud/base
netlist=${POWER_NETLIST:-$results/6_final.v}
odb=${POWER_ODB:-$results/6_final.odb}
spef=${POWER_SPEF:-}
out=${POWER_OUT:-build/power-dev}
scope=${POWER_SCOPE:-TOP/cimbalom_tb/dut}
estimate=0
activity=""
idle_window=idle
sram_idle=""
limit=15
min_annotation=90

usage="options: --netlist FILE, --odb FILE, --spef FILE, --estimate, --out DIR, --activity DIR, --idle-window idle|load, --sram-invert"
while [ $# -gt 0 ]; do
  case $1 in
    --netlist|--odb|--spef|--out|--activity|--idle-window)
      [ $# -ge 2 ] || fail "$1 needs a value ($usage)" ;;
  esac
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --odb) odb=$2; shift 2 ;;
    --spef) spef=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --activity) activity=$2; shift 2 ;;
    --idle-window) idle_window=$2; shift 2 ;;
    --estimate) estimate=1; shift ;;
    --sram-invert) sram_idle=+sram_invert; shift ;;
    *) fail "unknown argument $1 ($usage)" ;;
  esac
done
case $idle_window in
  idle|load) ;;
  *) fail "--idle-window takes idle or load, not $idle_window" ;;
esac

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
kit=$FLOW_HOME/platforms/asap7
kit_models=(
  "$kit/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v"
  "$kit/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  "$kit/verilog/stdcell/asap7sc7p5t_OA_RVT_TT_201020.v"
  "$kit/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
)
for tool in verilator openroad python3 timeout; do
  command -v $tool >/dev/null || fail "$tool is not installed"
done
for file in "$netlist" "$odb" flow/cimbalom_mud.sdc "$kit/setRC.tcl" "$kit/verilog/stdcell/empty.v" "${kit_models[@]}" \
  ${spef:+"$spef"}; do
  [ -f "$file" ] || fail "missing $file"
done

design() {
  python3 -c "import json; design = json.load(open('design.json')); print($1)" 2> /dev/null
}
rtl_files=$(design "' '.join(design['files'])") || fail "design.json lists no RTL files"
bench_files=$(design "' '.join(design['bench']['files'])") || fail "design.json lists no bench files"
macros=$(design "' '.join(design['macros'])") || fail "design.json lists no macros"
period=$(design "next(c['period_ns'] for c in design['clocks'] if c['port'] == 'core_clk')") \
  || fail "design.json gives no core_clk period"
sram_models=""
for macro in $macros; do
  [ -f "sram/$macro.sv" ] || fail "missing sram/$macro.sv"
  [ -f "$kit/lib/NLDM/$macro.lib" ] || fail "missing $kit/lib/NLDM/$macro.lib"
  sram_models="$sram_models sram/$macro.sv"
done

# PARASITICS
# A placed database gets the placement estimate, a routed one the flow's SPEF
# or, without it, an extraction of our own.
if [ $estimate = 1 ]; then
  parasitics=estimate
  parasitics_note="estimated from placement (estimate_parasitics -placement), not extracted"
else
  parasitics=spef
  [ -n "$spef" ] || [ ! -f "$(dirname "$odb")/6_final.spef" ] || spef=$(dirname "$odb")/6_final.spef
fi

# OUTPUTS
mkdir -p "$out"
out=$(cd "$out" && pwd)
times=$out/times.txt
: > "$times"
step_time() {
  echo "$1: $(( SECONDS - $2 )) s" | tee -a "$times"
}
bench_args="+test=workload +period_ns=$period +cases=$root/tests/cases"

# WINDOWS FROM THE RTL BENCH
if [ -z "$activity" ]; then
  start=$SECONDS
  mkdir -p "$out/rtl"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --timescale 1ns/1ps \
    --top-module cimbalom_tb -Mdir "$out/rtl/obj" -j 3 --build-jobs 3 \
    $rtl_files sim/ICGx2_ASAP7_75t_SL.v $sram_models $bench_files > "$out/rtl/build.log" 2>&1 \
    || fail "the RTL bench does not build, see $out/rtl/build.log"
  timeout 600 "$out/rtl/obj/Vcimbalom_tb" $bench_args > "$out/rtl/workload.log" 2>&1 || true
  grep -q "^BENCH PASS" "$out/rtl/workload.log" || fail "the RTL workload does not pass, see $out/rtl/workload.log"
  marks=$(python3 "$here/power.py" windows "$out/rtl/workload.log") || { echo "$marks"; exit 1; }
  read -r load_begin load_end idle_begin idle_end <<< "$marks"
  step_time "RTL bench for the windows" $start
fi

# GATE-LEVEL WORKLOAD
# The kit's combinational models are copied with tracing off inside each cell,
# so that the VCD holds the cell pins alone and is about half as large.
if [ -z "$activity" ]; then
  start=$SECONDS
  mkdir -p "$out/gate/models" "$out/vcd"
  models=("$kit/verilog/stdcell/empty.v" "$here/cells.v" "$here/srams.sv")
  for model in "${kit_models[@]}"; do
    sed -e '/^module /i /*verilator tracing_on*/' -e 's#^\s*// Function#/*verilator tracing_off*/#' \
      "$model" > "$out/gate/models/$(basename "$model")"
    models+=("$out/gate/models/$(basename "$model")")
  done
  python3 "$here/power.py" netlist "$netlist" "$out/gate/netlist.v" "${models[@]}" \
    || fail "cannot prepare $netlist for simulation"
  verilator --cc --exe --build --timing --trace --trace-underscore \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-ZERODLY --timescale 1ns/1ps \
    --prefix Vbench --top-module cimbalom_tb -Mdir "$out/gate/obj" -j 3 --build-jobs 3 \
    --output-split-cfuncs 1000 --output-split-ctrace 1000 \
    "$out/gate/netlist.v" "${models[@]}" $bench_files "$here/harness.cpp" \
    > "$out/gate/build.log" 2>&1 || fail "the gate-level bench does not build, see $out/gate/build.log"
  step_time "gate-level build" $start

  start=$SECONDS
  timeout 2400 "$out/gate/obj/Vbench" $bench_args $sram_idle \
    "+vcd_window=$out/vcd/load.vcd,$load_begin,$load_end" \
    "+vcd_window=$out/vcd/idle.vcd,$idle_begin,$idle_end" > "$out/gate/workload.log" 2>&1 \
    || fail "the gate-level workload stopped with an error or timed out, see $out/gate/workload.log"
  grep -q "^BENCH PASS" "$out/gate/workload.log" || fail "the gate-level workload does not pass, see $out/gate/workload.log"
  python3 "$here/power.py" windows "$out/gate/workload.log" --compare "$out/rtl/workload.log" > "$out/gate/marks.txt" \
    || { cat "$out/gate/marks.txt"; fail "the gate-level marks differ from the RTL ones"; }
  echo "$load_begin $load_end $idle_begin $idle_end" > "$out/vcd/windows.txt"
  if [ -n "$sram_idle" ]; then
    echo "inverted (+sram_invert)" > "$out/vcd/sram.txt"
  else
    echo "held" > "$out/vcd/sram.txt"
  fi
  md5sum < "$netlist" > "$out/vcd/netlist.md5"
  step_time "gate-level workload" $start
  activity=$out/vcd
else
  activity=$(cd "$activity" && pwd)
  for file in load.vcd idle.vcd windows.txt sram.txt netlist.md5; do
    [ -f "$activity/$file" ] || fail "missing $activity/$file"
  done
  [ "$(md5sum < "$netlist")" = "$(cat "$activity/netlist.md5")" ] \
    || fail "the activity in $activity comes from another netlist than $netlist"
  read -r load_begin load_end idle_begin idle_end < "$activity/windows.txt"
fi
ls -l "$activity"/load.vcd "$activity"/idle.vcd | awk '{printf "%s: %.0f MB\n", $NF, $5 / 1e6}'

# EXTRACTION
mkdir -p "$out/sta"
if [ $parasitics = spef ] && [ -z "$spef" ]; then
  start=$SECONDS
  spef=$out/sta/final.spef
  rules=$kit/rcx_patterns.rules
  [ -f "$rules" ] || fail "missing $rules"
  POWER_ODB=$odb POWER_RULES=$rules POWER_SPEF=$spef timeout 3600 openroad -threads 3 -no_init -exit \
    "$here/extract.tcl" > "$out/sta/extract.log" 2>&1 || fail "extraction failed, see $out/sta/extract.log"
  [ -s "$spef" ] || fail "extraction wrote no $spef"
  step_time "extraction" $start
fi
if [ $parasitics = spef ]; then
  parasitics_note="SPEF $spef"
fi

# POWER AT SS
# Both windows run at once, each in its own session, so that no activity carries over.
start=$SECONDS
sessions=()
for window in load idle; do
  POWER_REPORTS=$out/sta POWER_WINDOW=$window POWER_VCD=$activity/$window.vcd POWER_SCOPE=$scope \
    POWER_ODB=$odb POWER_SDC=$root/flow/cimbalom_mud.sdc POWER_PARASITICS=$parasitics POWER_SPEF=$spef \
    POWER_MACROS="$macros" timeout 3600 openroad -threads 1 -no_init -exit "$here/power.tcl" \
    > "$out/sta/$window.log" 2>&1 &
  sessions+=($!)
done
status=0
for session in "${sessions[@]}"; do
  wait "$session" || status=1
done
[ $status = 0 ] || fail "OpenROAD stopped with an error or timed out, see $out/sta/load.log and idle.log"
for window in load idle; do
  if grep -q "^\[ERROR" "$out/sta/$window.log"; then
    fail "OpenROAD reported an error, see $out/sta/$window.log"
  fi
done
step_time "power analysis" $start

# RATIO
python3 "$here/power.py" judge "$out/sta" --macros "$macros" --limit $limit --min-annotation $min_annotation \
  --idle-window $idle_window --load-span "$load_begin..$load_end" --idle-span "$idle_begin..$idle_end" \
  --parasitics "$parasitics_note" --sram "$(cat "$activity/sram.txt")" --summary "$out/summary.txt"
