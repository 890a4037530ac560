#!/usr/bin/env bash
# Usage: flow/views.sh            writes every view of VIEW_DB into VIEW_DIR
#        flow/views.sh --check DIR checks the views in DIR only
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
design=cimbalom_mud
flow_home=${FLOW_HOME:-/opt/orfs/flow}
platform=${PLATFORM_DIR:-$root/build/flow/platform/asap7}
python=${PYTHON:-python3}
modes=${VIEW_MODES:-func shift}
lib_mode=${VIEW_LIB_MODE:-func}

# CHECKS
# Every check prints PASS or FAIL. A view that is missing, empty, cut short
# or unreadable fails, and so does a check that cannot run.
check_views() {
  local folder=$1
  local failed=0

  if ! command -v "$python" > /dev/null; then
    echo "FAIL checker: $python not found"
    return 1
  fi
  "$python" - "$folder" "$lib_mode" $modes <<'PYTHON' || failed=1
import os
import re
import statistics
import struct
import sys

folder, lib_mode, modes = sys.argv[1], sys.argv[2], sys.argv[3:]
design = "cimbalom_mud"
counts = {"PASS": 0, "FAIL": 0}


def crashed(kind, value, trace):
    print(f"FAIL checker: stopped on {kind.__name__}: {value}")
    sys.exit(1)


sys.excepthook = crashed


def report(verdict, view, message):
    counts[verdict] += 1
    print(f"{verdict} {view}: {message}")


def present(name):
    path = os.path.join(folder, name)
    if not os.path.isfile(path):
        report("FAIL", name, "missing")
        return None
    if os.path.getsize(path) == 0:
        report("FAIL", name, "empty")
        return None
    return path


def last_line(path):
    with open(path, "rb") as handle:
        handle.seek(max(0, os.path.getsize(path) - 4096))
        lines = handle.read().decode(errors="replace").split("\n")
    lines = [line.strip() for line in lines if line.strip()]
    return lines[-1] if lines else ""


def expand(width, name):
    if not width:
        return [name]
    high, low = (int(value) for value in width.split(":"))
    step = 1 if high >= low else -1
    return [f"{name}[{index}]" for index in range(low, high + step, step)]


# NETLISTS
def read_netlist(name, supplies):
    path = present(name)
    if path is None:
        return None
    with open(path, errors="replace") as handle:
        text = handle.read()
    start = text.find(f"module {design} (")
    if start < 0:
        report("FAIL", name, f"no module {design}")
        return None
    end = text.find("\nendmodule", start)
    if end < 0 or last_line(path) != "endmodule":
        report("FAIL", name, "does not end with endmodule, the file is cut short")
        return None
    body = text[start:end]
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+:\d+)\]\s*)?(\S+?)\s*;", re.M)
    ports = [bit for _, width, port in declaration.findall(body) for bit in expand(width, port)]
    wires = [bit for width, wire in re.findall(r"^\s*wire\s+(?:\[(\d+:\d+)\]\s*)?(\S+?)\s*;", body, re.M)
             for bit in expand(width, wire)]
    signals = [port for port in ports if port not in ("VDD", "VSS")]
    if not signals:
        report("FAIL", name, "no port declarations")
        return None
    if supplies and not ({"VDD", "VSS"} <= set(ports) and ".VDD(VDD)" in body and ".VSS(VSS)" in body):
        report("FAIL", name, "no VDD and VSS ports connected to the cells")
        return None
    if not supplies and len(signals) != len(ports):
        report("FAIL", name, "the plain netlist has supply ports")
        return None
    report("PASS", name, f"module {design}, {len(signals)} signal ports, {len(wires)} wires")
    return {"ports": signals, "nets": len(set(ports) | set(wires))}


netlist = read_netlist(f"{design}.v", False)
power_netlist = read_netlist(f"{design}_pg.v", True)
if netlist and power_netlist and netlist["ports"] != power_netlist["ports"]:
    report("FAIL", f"{design}_pg.v", "signal ports differ from the plain netlist")


def against_netlist(name, found):
    if netlist is None:
        report("FAIL", name, "no readable netlist to compare the ports with")
        return False
    missing = [port for port in netlist["ports"] if port not in found]
    if missing:
        report("FAIL", name, f"{len(missing)} netlist ports missing, first {missing[0]}")
        return False
    return True


# ABSTRACT
# The block routes signals on M1 to M7, so M8 and above stay free for the
# top level and the supply pins are the M7 straps.
def check_lef():
    name = f"{design}.lef"
    path = present(name)
    if path is None:
        return
    with open(path, errors="replace") as handle:
        text = handle.read()
    if f"MACRO {design}\n" not in text or f"END {design}\n" not in text or last_line(path) != "END LIBRARY":
        report("FAIL", name, f"no complete MACRO {design} ending with END LIBRARY")
        return
    pins = {}
    for pin, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        use = re.search(r"USE (\w+)", body)
        pins[pin] = {"use": use.group(1) if use else "", "layers": set(re.findall(r"LAYER (\S+) ;", body)),
                     "shapes": body.count("RECT")}
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    obstructed = set(re.findall(r"LAYER (\S+) ;", obstruction.group(1))) if obstruction else set()
    routing = {f"M{level}" for level in range(1, 8)}
    above = {"V7", "M8", "V8", "M9", "V9", "Pad"}
    good = against_netlist(name, pins)
    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(supply)
        if pin is None or pin["use"] != use or pin["layers"] != {"M7"} or not pin["shapes"]:
            report("FAIL", name, f"{supply} is not a {use} pin on M7 straps")
            good = False
    for pin, shape in pins.items():
        if not shape["shapes"] or not shape["layers"] <= routing:
            report("FAIL", name, f"pin {pin} has no shape or one outside M1 to M7")
            good = False
    if obstructed & above:
        report("FAIL", name, f"obstructions above M7 on {sorted(obstructed & above)}")
        good = False
    if not routing <= obstructed:
        report("FAIL", name, f"no obstruction on {sorted(routing - obstructed)}")
        good = False
    if good:
        report("PASS", name, f"{len(pins)} pins, VDD {pins['VDD']['shapes']} and VSS {pins['VSS']['shapes']} "
               "shapes on M7, obstructions M1 to M7")


# TIMING MODELS
def check_lib(corner):
    name = f"{design}_{lib_mode}_{corner}.lib"
    path = present(name)
    if path is None:
        return None
    with open(path, errors="replace") as handle:
        text = handle.read()
    if text.count("{") != text.count("}") or last_line(path) != "}":
        report("FAIL", name, "unbalanced braces, the file is cut short")
        return None
    if not re.search(rf'cell\s*\(\s*"?{design}"?\s*\)', text):
        report("FAIL", name, f"no cell {design}")
        return None
    pins = dict(re.findall(r'pin\("([^"]+)"\) \{(.*?)\n    \}', text, re.S))
    if not against_netlist(name, pins):
        return None
    types = re.findall(r"timing_type : (\w+);", text)
    needed = {"rising_edge", "setup_rising", "hold_rising"}
    if not needed <= set(types):
        report("FAIL", name, f"no {sorted(needed - set(types))} arcs")
        return None
    for clock in ("core_clk", "fft_clk"):
        if "clock : true" not in pins[clock]:
            report("FAIL", name, f"{clock} is not a clock pin")
            return None
    delays = []
    for body in pins.values():
        for arc in re.findall(r"timing\(\) \{(.*?)\n      \}", body, re.S):
            if "timing_type : rising_edge;" in arc:
                delays.append(float(re.search(r'cell_rise\(\w+\) \{.*?values\("([-\d.]+)', arc, re.S).group(1)))
    report("PASS", name, f"{len(pins)} pins, {len(types)} arcs, median clock to output {statistics.median(delays):.1f} ps")
    return statistics.median(delays)


check_lef()
slow = check_lib("ss")
fast = check_lib("ff")
if slow is not None and fast is not None and not fast < slow:
    report("FAIL", f"{design}_{lib_mode}_ff.lib", f"clock to output {fast:.1f} ps is not below SS {slow:.1f} ps")


# PARASITICS
def check_spef():
    name = f"{design}.spef"
    path = present(name)
    if path is None:
        return
    nets = ends = 0
    with open(path, "rb") as handle:
        first = handle.readline()
        design_line = handle.readline()
        for line in handle:
            if line.startswith(b"*D_NET"):
                nets += 1
            elif line.startswith(b"*END"):
                ends += 1
    if not first.startswith(b"*SPEF") or f'*DESIGN "{design}"'.encode() not in design_line:
        report("FAIL", name, f"no SPEF header for {design}")
    elif nets != ends or last_line(path) != "*END":
        report("FAIL", name, f"{nets} *D_NET but {ends} *END, the file is cut short")
    elif netlist is None:
        report("FAIL", name, "no readable netlist to count the nets")
    elif nets < 0.95 * netlist["nets"]:
        report("FAIL", name, f"{nets} *D_NET for {netlist['nets']} nets")
    else:
        report("PASS", name, f"{nets} *D_NET for {netlist['nets']} nets")


check_spef()


# CONSTRAINTS
periods = {"func": {"clk_core": 941.0, "clk_fft": 2034.5}, "shift": {"clk_core": 10000.0, "clk_fft": 10000.0}}
case_values = {"func": "0", "shift": "1"}
for mode in modes:
    name = f"{design}_{mode}.sdc"
    path = present(name)
    if path is None:
        continue
    with open(path, errors="replace") as handle:
        text = handle.read()
    clocks = {clock: float(period) for clock, period in
              re.findall(r"^create_clock -name (\S+) -period ([\d.]+)", text, re.M)}
    # write_sdc puts the design rules last, so a cut file has no banner.
    if "# Design Rules" not in text:
        report("FAIL", name, "no design rules section, the file is cut short")
    elif any(abs(clocks.get(clock, -1) - period) > 0.01 for clock, period in periods.get(mode, {}).items()):
        report("FAIL", name, f"clocks {clocks}, expected {periods.get(mode)}")
    elif not {"clk_core", "clk_fft"} <= set(clocks):
        report("FAIL", name, "no create_clock for clk_core and clk_fft")
    elif mode in case_values and f"set_case_analysis {case_values[mode]} [get_ports {{scan_en}}]" not in text:
        report("FAIL", name, f"scan_en is not held at {case_values[mode]}")
    else:
        report("PASS", name, ", ".join(f"{clock} {period:g} ps" for clock, period in sorted(clocks.items())))


# LAYOUT
# A GDSII stream is a list of records, each a 16 bit length and a type byte.
# It opens with HEADER and BGNLIB and closes with ENDLIB, padded with zeros.
def check_gds():
    name = f"{design}.gds"
    path = present(name)
    if path is None:
        return
    with open(path, "rb") as handle:
        data = handle.read()
    offset = 0
    kinds = []
    structures = set()
    while offset + 4 <= len(data):
        length, kind = struct.unpack(">HB", data[offset:offset + 3])
        if length < 4 or offset + length > len(data):
            break
        if len(kinds) < 2:
            kinds.append(kind)
        if kind == 0x06:
            structures.add(data[offset + 4:offset + length].rstrip(b"\0").decode(errors="replace"))
        offset += length
        if kind == 0x04:
            break
    else:
        kind = None
    if kinds != [0x00, 0x01]:
        report("FAIL", name, "no GDSII HEADER and BGNLIB")
    elif kind != 0x04 or data[offset:].strip(b"\0"):
        report("FAIL", name, f"no ENDLIB after {offset} bytes, the file is cut short")
    elif design not in structures:
        report("FAIL", name, f"no structure {design}")
    else:
        report("PASS", name, f"{len(structures)} structures, top {design}")


check_gds()
print(f"views: {counts['PASS']} passed, {counts['FAIL']} failed")
sys.exit(1 if counts["FAIL"] else 0)
PYTHON
  return $failed
}

# The models and the abstract must also read back into the tools.
read_back() {
  local folder=$1
  local failed=0
  local scratch
  scratch=$(mktemp -d)
  local script=$scratch/read_back.tcl
  local lef=$folder/$design.lef

  if ! command -v openroad > /dev/null; then
    echo "FAIL read-back: openroad not found"
    return 1
  fi
  {
    echo "read_lef $platform/lef/asap7_tech_1x_201209.lef"
    echo "read_lef $lef"
    for corner in ss ff; do
      echo "read_liberty $folder/${design}_${lib_mode}_$corner.lib"
      echo "if {[get_lib_cells -quiet ${design}_${lib_mode}_$corner/$design] eq {}} { error \"no cell $design in the $corner model\" }"
    done
    echo "if {[[ord::get_db] findMaster $design] eq {NULL}} { error \"no macro $design in the abstract\" }"
    echo "puts \"read-back: abstract and both models read\""
  } > "$script"
  if ! timeout 300 openroad -no_init -no_splash -exit "$script" > "$script.log" 2>&1 \
    || ! grep -q "^read-back: abstract and both models read" "$script.log"; then
    echo "FAIL read-back: the abstract or a model does not read, last lines of the log:"
    tail -5 "$script.log"
    failed=1
  else
    echo "PASS read-back: $design.lef and both models read into OpenROAD"
  fi
  rm -rf "$scratch"
  return $failed
}

if [[ ${1:-} == --check ]]; then
  folder=${2:?give the views folder}
  status=0
  check_views "$folder" || status=1
  read_back "$folder" || status=1
  exit $status
fi

# SETTINGS
view_db=${VIEW_DB:-$root/build/flow/results/asap7/$design/base/6_final.odb}
view_dir=${VIEW_DIR:-$root/build/views}
gds=${VIEW_GDS:-$(dirname "$view_db")/6_final.gds}
spef=${VIEW_SPEF:-}
limit=${VIEW_TIMEOUT:-7200}
threads=${VIEW_THREADS:-2}

if [[ ! -r $view_db ]]; then
  echo "FAIL input: cannot read $view_db"
  exit 1
fi
if [[ ! -d $flow_home || ! -d $platform ]]; then
  echo "FAIL input: no ORFS at $flow_home or no platform at $platform"
  exit 1
fi
mkdir -p "$view_dir"
view_dir=$(cd "$view_dir" && pwd)
view_db=$(realpath "$view_db")
work=${VIEW_WORK:-$view_dir/work}
mkdir -p "$work"
work=$(cd "$work" && pwd)
[[ -n $spef ]] && spef=$(realpath "$spef")

# Stale views must not pass the checks.
rm -f "$view_dir/$design".{lef,v,spef,gds} "$view_dir/${design}_pg.v" \
  "$view_dir/${design}"_*.lib "$view_dir/${design}"_*.sdc "$view_dir/manifest.txt"

# SESSIONS
failures=0
runtimes=()
session() {
  local stem=$1
  shift
  local log=$work/$stem.log
  local start=$SECONDS
  echo "views: $stem"
  timeout "$limit" make --no-print-directory -C "$flow_home" \
    DESIGN_CONFIG="$root/flow/config.mk" \
    WORK_HOME="$work" \
    PLATFORM_DIR="$platform" \
    NUM_CORES="$threads" \
    run RUN_SCRIPT="$root/flow/views.tcl" RUN_LOG_NAME_STEM="views_$stem" \
    VIEW_DB="$view_db" VIEW_DIR="$view_dir" VIEW_SPEF="$spef" "$@" > "$log" 2>&1
  local status=$?
  runtimes+=("$stem $((SECONDS - start)) s")
  if ((status == 124)); then
    echo "FAIL $stem: no result within $limit s, see $log"
  elif ((status != 0)) || ! grep -q "^views: .* done" "$log"; then
    echo "FAIL $stem: the session stopped with status $status, last lines of $log:"
    tail -5 "$log"
  else
    grep "^views: NOTE" "$log"
    return 0
  fi
  failures=$((failures + 1))
  return 1
}

# The SPEF goes first. On a routed database the models and the constraints
# read it back instead of extracting again.
session spef VIEW_KIND=spef
if [[ -z $spef ]] && grep -q "^views: .*, routed," "$work/spef.log"; then
  spef=$view_dir/$design.spef
fi
parasitics=$(grep -o "parasitics .*" "$work/spef.log" | head -1)

session lef VIEW_KIND=lef
session netlist VIEW_KIND=netlist
session lib_slow VIEW_KIND=lib VIEW_CORNER=slow VIEW_MODE="$lib_mode"
session lib_fast VIEW_KIND=lib VIEW_CORNER=fast VIEW_MODE="$lib_mode"
for mode in $modes; do
  session "sdc_$mode" VIEW_KIND=sdc VIEW_MODE="$mode"
done

# LAYOUT
start=$SECONDS
if [[ -f $gds ]]; then
  cp "$gds" "$view_dir/$design.gds"
else
  echo "FAIL gds: $gds not found, the flow writes it in its final stage"
  failures=$((failures + 1))
fi
runtimes+=("gds $((SECONDS - start)) s")

# MANIFEST
{
  echo "database $view_db"
  echo "${parasitics:-parasitics unknown}"
  echo "timing models in mode $lib_mode, constraints in modes $modes"
  echo
  printf "%s\n" "${runtimes[@]}"
  echo
  (cd "$view_dir" && stat -c "%s %n" "$design"*)
} > "$view_dir/manifest.txt"
cat "$view_dir/manifest.txt"

# CHECKS
check_views "$view_dir" || failures=$((failures + 1))
read_back "$view_dir" || failures=$((failures + 1))
if ((failures)); then
  echo "FAIL views: $failures steps failed"
  exit 1
fi
echo "views: every view of $view_db is in $view_dir"
