#!/usr/bin/env bash
# Usage: VIEW_RUN=name flow/views.sh   writes every view of VIEW_DB into VIEW_DIR
#        flow/views.sh --check DIR     checks the views in DIR against their layout
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
design=cimbalom_mud
flow_home=${FLOW_HOME:-/opt/orfs/flow}
platform=${PLATFORM_DIR:-$root/build/flow/platform/asap7}
python=${PYTHON:-python3}
modes=${VIEW_MODES:-func shift}
lib_mode=${VIEW_LIB_MODE:-func}
corners="ss tt ff"

# LAYOUT FACTS
# The check reads the routed database of the folder on its own and lists
# what the views are held against: outline, pins, instances, and the
# reserved tracks, both as the product rule places them on the track grid
# and as the layout obstructs them.
layout_facts() {
  local database=$1
  local facts=$2
  local script=$facts.tcl

  if ! command -v openroad > /dev/null; then
    echo "FAIL $design.odb: openroad not found"
    return 1
  fi
  cat > "$script" <<TCL
read_db {$database}
source {$platform/product_rules.tcl}
set out [open {$facts.partial} w]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [\$block getDieArea]
puts \$out "dbu [\$tech getDbUnitsPerMicron]"
puts \$out "die [\$die xMin] [\$die yMin] [\$die xMax] [\$die yMax]"

set used {}
foreach inst [\$block getInsts] {
  dict incr used [\$inst getMaster]
}
set total 0
set logical 0
set physical_types {COVER COVER_BUMP RING PAD_SPACER CORE_FEEDTHROUGH CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP*}
dict for {master count} \$used {
  incr total \$count
  set signals 0
  foreach mterm [\$master getMTerms] {
    if {[\$mterm getSigType] ni {POWER GROUND}} {
      set signals 1
    }
  }
  set physical [expr {!\$signals}]
  foreach pattern \$physical_types {
    if {[string match \$pattern [\$master getType]]} {
      set physical 1
    }
  }
  if {!\$physical} {
    incr logical \$count
  }
}
puts \$out "instances \$total \$logical"

foreach bterm [\$block getBTerms] {
  set name [\$bterm getName]
  puts \$out "pin \$name [\$bterm getIoType] [\$bterm getSigType]"
  foreach bpin [\$bterm getBPins] {
    foreach box [\$bpin getBoxes] {
      puts \$out "shape \$name [[\$box getTechLayer] getName] [\$box xMin] [\$box yMin] [\$box xMax] [\$box yMax]"
    }
  }
}

foreach name \$::product_reserved_layers {
  set layer [\$tech findLayer \$name]
  set vertical [expr {[\$layer getDirection] eq "VERTICAL"}]
  puts \$out "layer \$name [\$layer getDirection] [\$layer getWidth] [\$layer getSpacing]"
  set grid [\$block findTrackGrid \$layer]
  set tracks [expr {\$vertical ? [\$grid getGridX] : [\$grid getGridY]}]
  for {set index 0} {\$index < [llength \$tracks]} {incr index \$::product_reserved_step} {
    puts \$out "track \$name [lindex \$tracks \$index]"
  }
  foreach obstruction [\$block getObstructions] {
    set box [\$obstruction getBBox]
    if {[\$box getTechLayer] ne \$layer} {
      continue
    }
    if {\$vertical && [\$box yMin] <= [\$die yMin] && [\$box yMax] >= [\$die yMax]} {
      puts \$out "reserved \$name [expr {([\$box xMin] + [\$box xMax]) / 2}] [\$box getDX]"
    } elseif {!\$vertical && [\$box xMin] <= [\$die xMin] && [\$box xMax] >= [\$die xMax]} {
      puts \$out "reserved \$name [expr {([\$box yMin] + [\$box yMax]) / 2}] [\$box getDY]"
    }
  }
}
close \$out
file rename -force {$facts.partial} {$facts}
TCL
  rm -f "$facts"
  if [[ ! -f $database ]]; then
    return 1
  fi
  if ! timeout 600 openroad -no_init -no_splash -exit -threads 1 "$script" > "$script.log" 2>&1 || [[ ! -f $facts ]]; then
    echo "FAIL $design.odb: the database does not read into OpenROAD, last lines of the log:"
    tail -3 "$script.log"
    return 1
  fi
}

# PAIRED MODELS
# Each corner's latest and earliest models are read into OpenSTA as the
# maximum and the minimum library of an instance of the block, and every
# output is timed at its SDC load. The check compares these arrivals with
# the models' own tables, because OpenSTA leaves a minimum library whose
# arcs differ from the maximum one's unused, with only a warning, and then
# times the minimum with the latest model. The clocks are propagated: with
# ideal clocks OpenSTA takes the block's clock tree latency off each clock
# to output.
paired_timing() {
  local folder=$1
  local scratch=$2
  local corner
  local script

  for corner in $corners; do
    script=$scratch/paired_$corner.tcl
    cat > "$script" <<TCL
read_lef {$platform/lef/asap7_tech_1x_201209.lef}
read_lef {$folder/$design.lef}
read_liberty -max {$folder/${design}_${lib_mode}_$corner.lib}
read_liberty -min {$folder/${design}_${lib_mode}_${corner}_early.lib}

set ports {}
set declarations {}
set channel [open {$folder/$design.v}]
while {[gets \$channel line] >= 0} {
  if {[regexp {^\\s*(input|output|inout)\\s+(\\[\\d+:\\d+\\]\\s*)?(\\S+?)\\s*;} \$line -> direction width port]} {
    lappend ports \$port
    lappend declarations "  \$direction \$width\$port;"
  } elseif {\$ports ne {} && [string trim \$line] ne ""} {
    break
  }
}
close \$channel
set wrapper {$scratch/paired_$corner.v}
set channel [open \$wrapper w]
puts \$channel "module paired_top ([join \$ports {, }]);"
puts \$channel [join \$declarations \\n]
puts \$channel "  $design block ([join [lmap port \$ports {string cat . \$port ( \$port )}] {, }]);"
puts \$channel endmodule
close \$channel
read_verilog \$wrapper
link_design paired_top

set clocks {}
set loads {}
set channel [open {$folder/${design}_${lib_mode}_${corner}_ports.csv}]
foreach line [lrange [split [read \$channel] \\n] 1 end] {
  lassign [split \$line ,] port direction clock kind edge value load
  if {\$kind eq "latency_min"} {
    dict set clocks \$port 1
  } elseif {\$direction eq "output"} {
    dict set loads \$port \$load
  }
}
close \$channel
foreach port [get_ports *] {
  dict set port_named [get_full_name \$port] \$port
}
foreach clock [dict keys \$clocks] {
  create_clock -name \$clock -period 1000 [dict get \$port_named \$clock]
}
set_propagated_clock [all_clocks]
foreach clock [dict keys \$clocks] {
  set_output_delay 0 -clock \$clock -add_delay [all_outputs]
}
dict for {port load} \$loads {
  set_load \$load [dict get \$port_named \$port]
}

set out [open {$scratch/paired_$corner.partial} w]
dict for {port load} \$loads {
  foreach side {max min} {
    foreach edge {rise fall} {
      set arrivals {}
      set ends [find_timing_paths -path_delay \$side -\${edge}_to [dict get \$port_named \$port] \\
        -group_path_count 20 -endpoint_path_count 20]
      foreach end \$ends {
        set clock [get_property \$end startpoint_clock]
        if {\$clock in {"" NULL}} {
          continue
        }
        set clock [get_name \$clock]
        set value [expr {[\$end data_arrival_time] * 1e12}]
        if {![dict exists \$arrivals \$clock]
            || (\$side eq "min" ? \$value < [dict get \$arrivals \$clock] : \$value > [dict get \$arrivals \$clock])} {
          dict set arrivals \$clock \$value
        }
      }
      dict for {clock value} \$arrivals {
        puts \$out "\$port,\$clock,clock_to_output_\$side,\$edge,[format %.3f \$value]"
      }
    }
  }
}
close \$out
file rename -force {$scratch/paired_$corner.partial} {$scratch/paired_$corner.csv}
TCL
    timeout 600 openroad -no_init -no_splash -exit -threads 1 "$script" > "$scratch/paired_$corner.log" 2>&1
  done
}

# CHECKS
# Every check prints PASS or FAIL. A view that is missing, empty, cut short
# or unreadable fails, and so does a check that cannot run.
check_views() {
  local folder=$1
  local failed=0
  local scratch
  scratch=$(mktemp -d)

  if ! command -v "$python" > /dev/null; then
    echo "FAIL checker: $python not found"
    rm -rf "$scratch"
    return 1
  fi
  layout_facts "$folder/$design.odb" "$scratch/layout.txt" || failed=1
  paired_timing "$folder" "$scratch"
  "$python" - "$folder" "$scratch" "$lib_mode" "$corners" $modes <<'PYTHON' || failed=1
import bisect
import hashlib
import os
import re
import statistics
import struct
import sys

folder, scratch, lib_mode, corners, modes = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4].split(), sys.argv[5:]
facts_path = os.path.join(scratch, "layout.txt")
design = "cimbalom_mud"
counts = {"PASS": 0, "FAIL": 0}

# Stated tolerances of the models against the layout's own timing, as
# (picoseconds, fraction of the measured value); the larger one applies.
# Setup, hold and clock latency come from the same paths as the model and
# agree to rounding. A clock to output is read as a timer reads it, at the
# SDC load plus the output pin's own capacitance, where views.tcl moved both
# models to the layout's latest and earliest arrivals. OpenSTA times both
# models as their tables give, to rounding.
TOLERANCE = {
    "clock_to_output_max": (1.0, 0.0),
    "clock_to_output_min": (1.0, 0.0),
    "setup": (1.0, 0.0),
    "hold": (1.0, 0.0),
    "latency_min": (1.0, 0.0),
    "latency_max": (1.0, 0.0),
}
TIMED_TOLERANCE = 0.1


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


# LAYOUT
def read_layout():
    if present(f"{design}.odb") is None:
        return None
    if not os.path.isfile(facts_path):
        report("FAIL", f"{design}.odb", "no layout facts, so no view can be held against the layout")
        return None
    layout = {"pins": {}, "shapes": {}, "layers": {}, "tracks": {}, "reserved": {}}
    with open(facts_path) as handle:
        for line in handle:
            word = line.split()
            if word[0] == "dbu":
                layout["dbu"] = int(word[1])
            elif word[0] == "die":
                layout["die"] = [int(value) for value in word[1:5]]
            elif word[0] == "instances":
                layout["instances"], layout["logical"] = int(word[1]), int(word[2])
            elif word[0] == "pin":
                layout["pins"][word[1]] = (word[2], word[3])
            elif word[0] == "shape":
                layout["shapes"].setdefault(word[1], []).append((word[2], *(int(value) for value in word[3:7])))
            elif word[0] == "layer":
                layout["layers"][word[1]] = (word[2], int(word[3]), int(word[4]))
            elif word[0] == "track":
                layout["tracks"].setdefault(word[1], set()).add(int(word[2]))
            elif word[0] == "reserved":
                layout["reserved"].setdefault(word[1], []).append((int(word[2]), int(word[3])))
    x0, y0, x1, y1 = layout["die"]
    report("PASS", f"{design}.odb", f"reads, outline {(x1 - x0) / layout['dbu']:g} x {(y1 - y0) / layout['dbu']:g} um, "
           f"{len(layout['pins'])} pins, {layout['instances']} instances ({layout['logical']} logical)")
    return layout


layout = read_layout()


def against_layout(name):
    if layout is None:
        report("FAIL", name, "no layout to compare with")
        return False
    return True


# MANIFEST
# The manifest names the run, the source database and the commit, and
# holds the size and sha256 of every other file in the folder.
digests = {}


def sha256(path):
    status = os.stat(path)
    key = (status.st_dev, status.st_ino, status.st_size, status.st_mtime_ns)
    if key not in digests:
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 24), b""):
                digest.update(block)
        digests[key] = digest.hexdigest()
    return digests[key]


def check_manifest():
    name = "manifest.txt"
    path = present(name)
    if path is None:
        return
    fields = {}
    files = {}
    section = "header"
    with open(path, errors="replace") as handle:
        for line in handle:
            word = line.split()
            if not word:
                continue
            if word == ["end", "of", "manifest"]:
                break
            if word == ["file", "bytes", "sha256"]:
                section = "files"
            elif word[0] == "session":
                section = "sessions"
            elif section == "header":
                fields[word[0]] = " ".join(word[1:])
            elif section == "files":
                if len(word) != 3 or not word[1].isdigit() or not re.fullmatch(r"[0-9a-f]{64}", word[2]):
                    report("FAIL", name, f"bad file line: {line.strip()}")
                    return
                files[word[0]] = (int(word[1]), word[2])
    if last_line(path) != "end of manifest":
        report("FAIL", name, "does not end with 'end of manifest', the file is cut short")
        return
    for field in ("design", "run", "database", "layout", "commit", "tree"):
        if not fields.get(field):
            report("FAIL", name, f"no {field} line")
            return
    if fields["design"] != design or not re.fullmatch(r"[0-9a-f]{40}", fields["commit"]):
        report("FAIL", name, f"design {fields['design']} or commit {fields['commit']} is not valid")
        return
    present_files = sorted(entry for entry in os.listdir(folder)
                           if entry != name and os.path.isfile(os.path.join(folder, entry)))
    unlisted = [entry for entry in present_files if entry not in files]
    absent = [entry for entry in files if entry not in present_files]
    if unlisted or absent:
        report("FAIL", name, f"unlisted files {unlisted}, listed but absent {absent}")
        return
    bad = []
    for entry, (size, digest) in sorted(files.items()):
        file_path = os.path.join(folder, entry)
        if os.path.getsize(file_path) != size or sha256(file_path) != digest:
            bad.append(entry)
    if bad:
        report("FAIL", name, f"size or sha256 differs for {', '.join(bad)}")
        return
    report("PASS", name, f"run {fields['run']}, commit {fields['commit'][:12]} ({fields['tree'].split(':')[0]}), "
           f"{len(files)} files match their sha256")


check_manifest()


# NETLISTS
instance_line = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", re.M)
keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "supply0", "supply1"}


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
    instances = sum(1 for cell, _ in instance_line.findall(body[body.find(";"):]) if cell not in keywords)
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
    if against_layout(name):
        expected = layout["instances"] if supplies else layout["logical"]
        kind = "every instance" if supplies else "the logical instances"
        if instances != expected:
            report("FAIL", name, f"{instances} instances, the layout has {expected} ({kind})")
            return None
        layout_signals = {pin for pin, (_, use) in layout["pins"].items() if use not in ("POWER", "GROUND")}
        if set(signals) != layout_signals:
            report("FAIL", name, f"ports differ from the layout's pins: {sorted(set(signals) ^ layout_signals)[:3]}")
            return None
    else:
        return None
    report("PASS", name, f"module {design}, {len(signals)} signal ports, {len(wires)} wires, "
           f"{instances} instances as in the layout")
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
# top level and the supply pins are the M7 straps. The obstructions cover
# the outline on M1 to M7, except an opening of the layer's width plus its
# spacing on each side around every reserved track.
def microns(value):
    return round(float(value) * layout["dbu"])


def covered(intervals, span):
    gaps = []
    position = 0
    for low, high in sorted(intervals):
        if low > position:
            gaps.append((position, low))
        position = max(position, high)
    if position < span:
        gaps.append((position, span))
    return gaps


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
    if not against_layout(name):
        return
    pins = {}
    for pin, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        use = re.search(r"USE (\w+)", body)
        shapes = []
        for port in re.findall(r"PORT\n(.*?)END\n", body, re.S):
            layer = None
            for line in port.splitlines():
                word = line.split()
                if word[:1] == ["LAYER"]:
                    layer = word[1]
                elif word[:1] == ["RECT"]:
                    shapes.append((layer, *(microns(value) for value in word[1:5])))
        pins[pin] = {"use": use.group(1) if use else "", "layers": {shape[0] for shape in shapes}, "shapes": shapes}
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    obstructions = {}
    if obstruction:
        layer = None
        for line in obstruction.group(1).splitlines():
            word = line.split()
            if word[:1] == ["LAYER"]:
                layer = word[1]
                obstructions.setdefault(layer, [])
            elif word[:1] == ["RECT"]:
                obstructions[layer].append(tuple(microns(value) for value in word[1:5]))
    routing = {f"M{level}" for level in range(1, 8)}
    above = {"V7", "M8", "V8", "M9", "V9", "Pad"}
    good = against_netlist(name, pins)

    size = re.search(r"^  SIZE (\S+) BY (\S+) ;", text, re.M)
    x0, y0, x1, y1 = layout["die"]
    width, height = x1 - x0, y1 - y0
    if not size or (microns(size.group(1)), microns(size.group(2))) != (width, height) or (x0, y0) != (0, 0):
        report("FAIL", name, f"SIZE {size.groups() if size else None} differs from the layout's outline "
               f"{width / layout['dbu']:g} x {height / layout['dbu']:g} um")
        good = False
    if set(pins) != set(layout["pins"]):
        report("FAIL", name, f"pins differ from the layout: {sorted(set(pins) ^ set(layout['pins']))[:3]}")
        good = False
    moved = [pin for pin in pins if pin in layout["shapes"]
             and sorted(pins[pin]["shapes"]) != sorted(layout["shapes"][pin])]
    if moved:
        report("FAIL", name, f"{len(moved)} pins have other shapes than in the layout, first {moved[0]}")
        good = False
    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(supply)
        if pin is None or pin["use"] != use or pin["layers"] != {"M7"} or not pin["shapes"]:
            report("FAIL", name, f"{supply} is not a {use} pin on M7 straps")
            good = False
    for pin, shape in pins.items():
        if not shape["shapes"] or not shape["layers"] <= routing:
            report("FAIL", name, f"pin {pin} has no shape or one outside M1 to M7")
            good = False
    if set(obstructions) & above:
        report("FAIL", name, f"obstructions above M7 on {sorted(set(obstructions) & above)}")
        good = False

    opened = 0
    for layer in sorted(routing):
        rectangles = obstructions.get(layer, [])
        facts = layout["layers"].get(layer)
        centres = sorted(centre for centre, _ in layout["reserved"].get(layer, []))
        if facts is None:
            gaps = covered([(x_low, x_high) for x_low, y_low, x_high, y_high in rectangles
                            if y_low <= 0 and y_high >= height], width)
            if gaps or not rectangles:
                report("FAIL", name, f"the {layer} obstruction leaves the outline open")
                good = False
            continue
        direction, line_width, spacing = facts
        vertical = direction == "VERTICAL"
        span = width if vertical else height
        rule = sorted(layout["tracks"].get(layer, []))
        lines = {line for _, line in layout["reserved"].get(layer, [])}
        if not centres or centres != rule or lines != {line_width}:
            report("FAIL", name, f"the layout reserves {len(centres)} {layer} tracks, the product rule "
                   f"{len(rule)}, so the openings cannot be judged")
            good = False
            continue
        if vertical:
            full = [(x_low, x_high) for x_low, y_low, x_high, y_high in rectangles if y_low <= 0 and y_high >= height]
        else:
            full = [(y_low, y_high) for x_low, y_low, x_high, y_high in rectangles if x_low <= 0 and x_high >= width]
        if len(full) != len(rectangles):
            report("FAIL", name, f"{len(rectangles) - len(full)} {layer} obstructions do not run the full outline")
            good = False
            continue
        reach = line_width // 2 + spacing
        expected = [(max(centre - reach, 0), min(centre + reach, span)) for centre in centres]
        gaps = covered(full, span)
        blocked = [centre for centre, opening in zip(centres, expected) if opening not in gaps]
        extra = [gap for gap in gaps if gap not in expected]
        if blocked:
            report("FAIL", name, f"{len(blocked)} of {len(centres)} reserved {layer} tracks are obstructed or "
                   f"narrowed, first at {blocked[0] / layout['dbu']:g} um")
            good = False
        if extra:
            report("FAIL", name, f"{len(extra)} {layer} openings away from a reserved track, first "
                   f"{extra[0][0] / layout['dbu']:g} to {extra[0][1] / layout['dbu']:g} um")
            good = False
        intruding = [pin for pin, shape in pins.items() for shape_layer, *box in shape["shapes"]
                     if shape_layer == layer and any(
                         (box[0] if vertical else box[1]) < high and low < (box[2] if vertical else box[3])
                         for low, high in expected)]
        if intruding:
            report("FAIL", name, f"pin {intruding[0]} reaches into a reserved {layer} opening")
            good = False
        opened += len(centres)
    if good:
        report("PASS", name, f"outline and {len(pins)} pins as in the layout, VDD {len(pins['VDD']['shapes'])} and "
               f"VSS {len(pins['VSS']['shapes'])} shapes on M7, obstructions M1 to M7 with {opened} reserved "
               "tracks open")


check_lef()


# TIMING MODELS
def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]


def parse_table(body, templates):
    index = re.search(r'index_1\("([^"]*)"\)', body)
    rows = re.findall(r'"([^"]*)"', re.search(r"values\((.*?)\)", body, re.S).group(1))
    if len(rows) != 1 or "index_2" in body:
        raise ValueError("two-dimensional table")
    return {"index": numbers(index.group(1)) if index else [], "values": numbers(rows[0])}


def lookup(table, load):
    index, values = table["index"], table["values"]
    if len(values) == 1:
        return values[0]
    position = min(max(bisect.bisect_left(index, load), 1), len(index) - 1)
    low, high = index[position - 1], index[position]
    return values[position - 1] + (values[position] - values[position - 1]) * (load - low) / (high - low)


def read_measurements(corner):
    name = f"{design}_{lib_mode}_{corner}_ports.csv"
    path = present(name)
    if path is None:
        return None
    with open(path, errors="replace") as handle:
        lines = handle.read().splitlines()
    trailer = re.fullmatch(r"# (\d+) rows", lines[-1]) if lines else None
    if not lines or lines[0] != "port,direction,clock,kind,edge,value_ps,load_ff" or not trailer \
            or int(trailer.group(1)) != len(lines) - 2:
        report("FAIL", name, "no header or row count, the file is cut short")
        return None
    measured = {}
    for line in lines[1:-1]:
        port, direction, clock, kind, edge, value, load = line.split(",")
        measured[(port, clock, kind, edge)] = (float(value), float(load) if load else 0.0)
    foreign = {kind for _, _, kind, _ in measured} - set(TOLERANCE)
    if foreign:
        report("FAIL", name, f"timings of kind {sorted(foreign)[0]} are carried by no model")
        return None
    report("PASS", name, f"{len(measured)} port timings of the layout at {corner.upper()}")
    return measured


def check_lib(corner, measured, latest):
    library = f"{design}_{lib_mode}_{corner}" + ("" if latest else "_early")
    name = f"{library}.lib"
    path = present(name)
    if path is None:
        return None
    with open(path, errors="replace") as handle:
        text = handle.read()
    if text.count("{") != text.count("}") or last_line(path) != "}":
        report("FAIL", name, "unbalanced braces, the file is cut short")
        return None
    if not text.startswith(f"library ({library}) {{"):
        report("FAIL", name, f"the library is not named {library}")
        return None
    if not re.search(rf'cell\s*\(\s*"?{design}"?\s*\)', text):
        report("FAIL", name, f"no cell {design}")
        return None
    pins = dict(re.findall(r'pin\("([^"]+)"\) \{(.*?)\n    \}', text, re.S))
    if not against_netlist(name, pins) or not against_layout(name):
        return None
    x0, y0, x1, y1 = layout["die"]
    outline = (x1 - x0) * (y1 - y0) / layout["dbu"] ** 2
    area = re.search(r"^\s*area : ([-\d.e]+)", text, re.M)
    if not area or abs(float(area.group(1)) - outline) > 0.01:
        report("FAIL", name, f"area {area.group(1) if area else None} is not the outline's {outline:.3f} um2")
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
    if measured is None:
        report("FAIL", name, "no measurement of the layout to hold the model against")
        return None

    delay = "clock_to_output_max" if latest else "clock_to_output_min"
    kinds = {"rising_edge": delay, "setup_rising": "setup", "hold_rising": "hold",
             "min_clock_tree_path": "latency_min", "max_clock_tree_path": "latency_max"}
    groups = {"cell_rise": "rise", "cell_fall": "fall", "rise_constraint": "rise", "fall_constraint": "fall"}
    compared = 0
    misses = []
    unmeasured = []
    worst = (0.0, "")
    delays = []
    tables = {}
    modelled = set()
    for pin, body in pins.items():
        capacitance = re.search(r"^\s*capacitance : ([-\d.e]+);", body, re.M)
        own = float(capacitance.group(1)) if capacitance else 0.0
        for arc in re.findall(r"timing\(\) \{(.*?)\n      \}", body, re.S):
            timing_type = re.search(r"timing_type : (\w+);", arc)
            if timing_type is None:
                report("FAIL", name, f"{pin} has an arc without a timing_type")
                return None
            timing_type = timing_type.group(1)
            related = re.search(r'related_pin : "([^"]+)"', arc)
            clock = related.group(1) if related else pin
            if timing_type not in kinds:
                report("FAIL", name, f"{pin} has a {timing_type} arc, which the check cannot judge")
                return None
            kind = kinds[timing_type]
            for group, table in re.findall(r"\n\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\(\w+\) "
                                           r"\{(.*?)\n\s*\}", arc, re.S):
                key = (pin, clock, kind, groups[group])
                modelled.add(key)
                if key not in measured:
                    unmeasured.append(key)
                    continue
                value, load = measured[key]
                table = parse_table(table, None)
                timed = lookup(table, load + own)
                model = timed if kind.startswith("clock_to_output") else lookup(table, load)
                if kind == delay:
                    tables[key] = timed
                    if group == "cell_rise":
                        delays.append(model)
                absolute, fraction = TOLERANCE[kind]
                difference = model - value
                compared += 1
                if abs(difference) > max(absolute, fraction * abs(value)):
                    misses.append((abs(difference), key, model, value))
                if abs(difference) > abs(worst[0]):
                    worst = (difference, "/".join(key[:1] + key[2:]))
    carried = set(kinds.values())
    missing = [key for key in measured if key not in modelled and key[2] in carried]
    if unmeasured:
        report("FAIL", name, f"{len(unmeasured)} arcs have no measurement in the layout, first {unmeasured[0]}")
    if missing:
        report("FAIL", name, f"{len(missing)} timings of the layout have no arc, first {missing[0]}")
    if misses:
        misses.sort(reverse=True)
        _, key, model, value = misses[0]
        report("FAIL", name, f"{len(misses)} arcs beyond tolerance of the layout, worst {'/'.join(key)}: "
               f"model {model:.1f} ps, layout {value:.1f} ps")
    result = {"median": None, "tables": tables}
    if unmeasured or missing or misses or not compared:
        return result
    message = (f"{len(pins)} pins, {len(types)} arcs, {compared} values within tolerance of the layout "
               f"(largest difference {worst[0]:+.1f} ps on {worst[1]}), median clock to output "
               f"{statistics.median(delays):.1f} ps")
    if not latest:
        early = max((measured[(pin, clock, "clock_to_output_max", edge)][0] - value
                     for (pin, clock, kind, edge), (value, _) in measured.items()
                     if kind == delay and (pin, clock, "clock_to_output_max", edge) in measured), default=0.0)
        message += f", up to {early:.1f} ps below the latest in the layout"
    report("PASS", name, message)
    result["median"] = statistics.median(delays)
    return result


# Both models of a corner as OpenSTA times them, the latest as the maximum
# library and the earliest as the minimum one, against the models' tables.
def check_pair(corner, latest, earliest):
    name = f"{design}_{lib_mode}_{corner}_early.lib"
    if latest is None or earliest is None:
        report("FAIL", name, "not timed with the latest model, a model of the corner does not read above")
        return
    log = os.path.join(scratch, f"paired_{corner}.log")
    path = os.path.join(scratch, f"paired_{corner}.csv")
    lines = open(log, errors="replace").read().splitlines() if os.path.isfile(log) else []
    warnings = [line for line in lines if re.match(r"\[WARNING STA|\[ERROR|Warning|Error", line)]
    if warnings or not os.path.isfile(path):
        report("FAIL", name, "OpenSTA does not time it as the minimum library beside the latest model: "
               + (warnings[0] if warnings else lines[-1] if lines else "no log"))
        return
    timed = {}
    with open(path) as handle:
        for line in handle:
            port, clock, kind, edge, value = line.strip().split(",")
            timed[(port, clock, kind, edge)] = float(value)
    expected = {**latest["tables"], **earliest["tables"]}
    untimed = [key for key in expected if key not in timed]
    if untimed or not expected:
        report("FAIL", name, f"{len(untimed)} clocks to output are not timed in OpenSTA, first "
               f"{untimed[0] if untimed else None}")
        return
    differences = sorted((abs(timed[key] - value), key) for key, value in expected.items())
    if differences[-1][0] > TIMED_TOLERANCE:
        difference, key = differences[-1]
        report("FAIL", name, f"{sum(1 for value, _ in differences if value > TIMED_TOLERANCE)} clocks to output "
               f"timed in OpenSTA differ from the models' tables, worst {'/'.join(key)}: OpenSTA {timed[key]:.1f} ps, "
               f"table {expected[key]:.1f} ps")
        return
    early = max((timed[(pin, clock, "clock_to_output_max", edge)] - value
                 for (pin, clock, kind, edge), value in timed.items()
                 if kind == "clock_to_output_min" and (pin, clock, "clock_to_output_max", edge) in timed), default=0.0)
    report("PASS", name, f"OpenSTA times it as the minimum library beside the latest model: {len(earliest['tables'])} "
           f"earliest and {len(latest['tables'])} latest clocks to output as the tables give them (within "
           f"{differences[-1][0]:.2f} ps), the earliest up to {early:.1f} ps below the latest")


medians = {}
for corner in corners:
    measured = read_measurements(corner)
    latest = check_lib(corner, measured, True)
    earliest = check_lib(corner, measured, False)
    check_pair(corner, latest, earliest)
    for model, suffix in ((latest, ""), (earliest, "_early")):
        if model is not None and model["median"] is not None:
            medians[(corner, suffix)] = model["median"]
for suffix in ("", "_early"):
    for faster, slower in zip(corners[::-1], corners[::-1][1:]):
        fast, slow = medians.get((faster, suffix)), medians.get((slower, suffix))
        if fast is not None and slow is not None and not fast < slow:
            report("FAIL", f"{design}_{lib_mode}_{faster}{suffix}.lib", f"clock to output {fast:.1f} ps is not below "
                   f"{slower.upper()} {slow:.1f} ps")


# PARASITICS
def check_spef(corner):
    name = f"{design}_{corner}.spef"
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


for corner in corners:
    check_spef(corner)


# CONSTRAINTS
# A hand-off SDC is self-contained: plain SDC commands on the netlist's own
# objects, nothing sourced and no Tcl of the project's scripts.
periods = {"func": {"clk_core": 941.0, "clk_fft": 2034.5}, "shift": {"clk_core": 10000.0, "clk_fft": 10000.0}}
case_values = {"func": "0", "shift": "1"}
sdc_commands = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency",
    "set_clock_transition", "set_propagated_clock", "set_clock_groups", "set_clock_sense", "set_sense",
    "set_input_delay", "set_output_delay", "set_case_analysis", "set_driving_cell", "set_input_transition",
    "set_load", "set_timing_derate", "set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path",
    "set_disable_timing", "set_max_transition", "set_max_capacitance", "set_max_fanout", "set_units",
    "set_ideal_network", "group_path", "set_logic_zero", "set_logic_one",
}
for mode in modes:
    name = f"{design}_{mode}.sdc"
    path = present(name)
    if path is None:
        continue
    with open(path, errors="replace") as handle:
        text = handle.read()
    clocks = {clock: float(period) for clock, period in
              re.findall(r"^create_clock -name (\S+) -period ([\d.]+)", text, re.M)}
    statements = [line.strip() for line in text.replace("\\\n", " ").splitlines()
                  if line.strip() and not line.lstrip().startswith("#")]
    foreign = [line for line in statements if line.split()[0] not in sdc_commands]
    # write_sdc puts the design rules last, so a cut file has no banner.
    if "# Design Rules" not in text:
        report("FAIL", name, "no design rules section, the file is cut short")
    elif foreign:
        report("FAIL", name, f"{len(foreign)} lines are not SDC commands, so the file is not self-contained, "
               f"first: {foreign[0][:60]}")
    elif any(abs(clocks.get(clock, -1) - period) > 0.01 for clock, period in periods.get(mode, {}).items()):
        report("FAIL", name, f"clocks {clocks}, expected {periods.get(mode)}")
    elif not {"clk_core", "clk_fft"} <= set(clocks):
        report("FAIL", name, "no create_clock for clk_core and clk_fft")
    elif mode in case_values and f"set_case_analysis {case_values[mode]} [get_ports {{scan_en}}]" not in text:
        report("FAIL", name, f"scan_en is not held at {case_values[mode]}")
    else:
        report("PASS", name, ", ".join(f"{clock} {period:g} ps" for clock, period in sorted(clocks.items()))
               + f", {len(statements)} SDC commands")


# LAYOUT STREAM
# A GDSII stream is a list of records, each a 16 bit length and a type byte.
# It opens with HEADER and BGNLIB and closes with ENDLIB, padded with zeros.
# The outline is the top cell's boundary on layer 235, the kit's cell
# boundary layer.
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
    structure = None
    element = None
    outline = []
    units = None
    while offset + 4 <= len(data):
        length, kind = struct.unpack(">HB", data[offset:offset + 3])
        if length < 4 or offset + length > len(data):
            break
        if len(kinds) < 2:
            kinds.append(kind)
        if kind == 0x03:
            mantissa = int.from_bytes(data[offset + 13:offset + 20], "big") / (1 << 56)
            units = mantissa * 16.0 ** ((data[offset + 12] & 0x7F) - 64)
        elif kind == 0x06:
            structure = data[offset + 4:offset + length].rstrip(b"\0").decode(errors="replace")
            structures.add(structure)
        elif kind == 0x08:
            element = structure == design
        elif kind == 0x0D and element:
            element = struct.unpack(">h", data[offset + 4:offset + 6])[0] == 235
        elif kind == 0x10 and element:
            points = struct.unpack(f">{(length - 4) // 4}i", data[offset + 4:offset + length])
            outline.append((min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2])))
        elif kind == 0x11:
            element = None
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
    elif not against_layout(name):
        pass
    elif units is None or len(outline) != 1:
        report("FAIL", name, f"{len(outline)} boundaries on layer 235 in {design}, expected one")
    else:
        x0, y0, x1, y1 = layout["die"]
        scale = units * 1e6 * layout["dbu"]
        stream = [round(value * scale) for value in outline[0]]
        if stream != [x0, y0, x1, y1]:
            report("FAIL", name, f"boundary {[round(value * units * 1e6, 3) for value in outline[0]]} um differs from the "
                   "layout's outline")
        else:
            report("PASS", name, f"{len(structures)} structures, top {design}, boundary as the layout's outline")


check_gds()
print(f"views: {counts['PASS']} passed, {counts['FAIL']} failed")
sys.exit(1 if counts["FAIL"] else 0)
PYTHON
  rm -rf "$scratch"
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
    for corner in $corners; do
      for library in ${design}_${lib_mode}_$corner ${design}_${lib_mode}_${corner}_early; do
        echo "read_liberty $folder/$library.lib"
        echo "if {[get_lib_cells -quiet $library/$design] eq {}} { error \"no cell $design in $library\" }"
      done
    done
    echo "if {[[ord::get_db] findMaster $design] eq {NULL}} { error \"no macro $design in the abstract\" }"
    echo "puts \"read-back: abstract and every model read\""
  } > "$script"
  if ! timeout 300 openroad -no_init -no_splash -exit "$script" > "$script.log" 2>&1 \
    || ! grep -q "^read-back: abstract and every model read" "$script.log"; then
    echo "FAIL read-back: the abstract or a model does not read, last lines of the log:"
    tail -5 "$script.log"
    failed=1
  else
    echo "PASS read-back: $design.lef and the latest and earliest $corners models read into OpenROAD"
  fi
  rm -rf "$scratch"
  return $failed
}

if [[ ${1:-} == --check ]]; then
  folder=$(realpath "${2:?give the views folder}")
  status=0
  check_views "$folder" || status=1
  read_back "$folder" || status=1
  exit $status
fi

# SETTINGS
view_db=${VIEW_DB:-$root/build/flow/results/asap7/$design/base/6_final.odb}
view_dir=${VIEW_DIR:-$root/build/views}
gds=${VIEW_GDS:-$(dirname "$view_db")/6_final.gds}
run=${VIEW_RUN:-}
spef=${VIEW_SPEF:-}
limit=${VIEW_TIMEOUT:-7200}
threads=${VIEW_THREADS:-2}
free_gb=${VIEW_FREE_GB:-10}
free_wait=${VIEW_FREE_WAIT:-3600}

if [[ -z $run ]]; then
  echo "FAIL input: VIEW_RUN must name the run of the database, for the manifest"
  exit 1
fi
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
find "$view_dir" -maxdepth 1 -type f \( -name "$design*" -o -name manifest.txt \) -delete

# SESSIONS
# Each session waits until the machine has VIEW_FREE_GB of memory
# available, because the views are written beside other runs.
failures=0
sessions=()
wait_for_memory() {
  local waited=0
  while (($(awk '/^MemAvailable:/ { print int($2 / 1048576) }' /proc/meminfo) < free_gb)); do
    if ((waited >= free_wait)); then
      echo "FAIL $1: less than $free_gb GB available for $free_wait s"
      return 1
    fi
    sleep 30
    waited=$((waited + 30))
  done
}

session() {
  local stem=$1
  shift
  local log=$work/$stem.log
  local start=$SECONDS
  echo "views: $stem"
  if ! wait_for_memory "$stem"; then
    failures=$((failures + 1))
    return 1
  fi
  /usr/bin/time -f %M -o "$work/$stem.peak" timeout "$limit" make --no-print-directory -C "$flow_home" \
    DESIGN_CONFIG="$root/flow/config.mk" \
    WORK_HOME="$work" \
    PLATFORM_DIR="$platform" \
    NUM_CORES="$threads" \
    run RUN_SCRIPT="$root/flow/views.tcl" RUN_LOG_NAME_STEM="views_$stem" \
    VIEW_DB="$view_db" VIEW_DIR="$view_dir" VIEW_SPEF="$spef" "$@" > "$log" 2>&1
  local status=$?
  local peak
  peak=$(tail -1 "$work/$stem.peak" 2> /dev/null)
  [[ $peak =~ ^[0-9]+$ ]] && peak=$((peak / 1024)) || peak=unknown
  sessions+=("$stem $((SECONDS - start)) $peak")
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
# read it back instead of extracting again. The platform has one rule set
# (rcx_patterns.rules, with a single model), so one extraction serves every
# corner and the corner files are links to it.
first_spef=${design}_${corners%% *}.spef
session spef VIEW_KIND=spef VIEW_SPEF_NAME="$first_spef"
if [[ -z $spef ]] && grep -q "^views: .*, routed," "$work/spef.log"; then
  spef=$view_dir/$first_spef
fi
parasitics=$(grep -o "parasitics .*" "$work/spef.log" | head -1)
for corner in $corners; do
  if [[ -f $view_dir/$first_spef && $corner != "${corners%% *}" ]]; then
    ln -f "$view_dir/$first_spef" "$view_dir/${design}_$corner.spef"
  fi
done

session lef VIEW_KIND=lef
session netlist VIEW_KIND=netlist

# Each model session writes the latest model, the port timings of the
# layout and the earliest model of its corner.
for corner in $corners; do
  flow_corner=$(case $corner in ss) echo slow ;; tt) echo typical ;; ff) echo fast ;; esac)
  session "lib_$corner" VIEW_KIND=lib VIEW_CORNER="$flow_corner" VIEW_MODE="$lib_mode"
done
for mode in $modes; do
  session "sdc_$mode" VIEW_KIND=sdc VIEW_MODE="$mode"
done

# LAYOUT AND DATABASE
start=$SECONDS
if [[ -f $gds ]]; then
  gds=$(realpath "$gds")
  cp "$gds" "$view_dir/$design.gds"
else
  echo "FAIL gds: $gds not found, the flow writes it in its final stage"
  failures=$((failures + 1))
fi
cp "$view_db" "$view_dir/$design.odb"
sessions+=("copies $((SECONDS - start)) 0")

# MANIFEST
# Written only for a complete set, so that a folder with a failed step
# never passes as a release.
if ((failures == 0)); then
  commit=$(git -C "$root" rev-parse HEAD 2> /dev/null)
  changed=$(git -C "$root" status --porcelain --untracked-files=no 2> /dev/null | awk '{ print $NF }' | tr '\n' ' ')
  {
    echo "design $design"
    echo "run $run"
    echo "database $view_db"
    echo "layout $gds"
    echo "commit ${commit:-unknown}"
    if [[ -z $changed ]]; then
      echo "tree clean"
    else
      echo "tree modified: $changed"
    fi
    echo "written $(date -u '+%Y-%m-%d %H:%M UTC')"
    echo "${parasitics:-parasitics unknown}, one extraction for $corners because the platform has one rule set"
    echo "models $lib_mode at $corners, one session per corner, without derates or port driving cells"
    echo "earliest models ${design}_${lib_mode}_CORNER_early.lib, minimum library of each corner (read_liberty -min)"
    echo "constraints $modes"
    echo
    echo "session seconds peak_mb"
    printf "%s\n" "${sessions[@]}"
    echo
    echo "file bytes sha256"
    for file in $(cd "$view_dir" && find . -maxdepth 1 -type f ! -name manifest.txt -printf "%f\n" | sort); do
      echo "$file $(stat -c %s "$view_dir/$file") $(sha256sum "$view_dir/$file" | cut -d' ' -f1)"
    done
    echo
    echo "end of manifest"
  } > "$view_dir/manifest.txt"
  cat "$view_dir/manifest.txt"
else
  echo "FAIL manifest: not written, $failures steps failed"
fi

# CHECKS
check_views "$view_dir" || failures=$((failures + 1))
read_back "$view_dir" || failures=$((failures + 1))
if ((failures)); then
  echo "FAIL views: $failures steps failed"
  exit 1
fi
echo "views: every view of $view_db is in $view_dir"
