#!/usr/bin/env python3
import argparse
import collections
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FIGURE = re.compile(r"^FIGURE (load_begin_ns|load_end_ns|idle_begin_ns|idle_end_ns) (\d+)\s*$")
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
PARTS = ("internal", "switching", "leakage", "total")
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}


def fail(message):
    print(f"FAIL power: {message}")
    sys.exit(1)


# NETLIST

# An unchanged copy keeps its time stamp, so that Verilator can skip the build
def write_if_changed(path, text):
    try:
        if open(path).read() == text:
            return
    except OSError:
        pass
    open(path, "w").write(text)


def escape_brackets(match):
    name = match.group(0)
    return "\\" + re.sub(r"(?<!\\)([\[\]])", r"\\\1", name[1:])


def prepare_netlist(args):
    text = open(args.netlist).read()
    text = re.sub(r"_ASAP7_75t_(?:SL|L)\b", "_ASAP7_75t_R", text)

    # OpenROAD keeps brackets in flat instance names escaped (u\[0\].x/_1_).
    # Escaping them in the simulated netlist makes the VCD scopes carry the
    # same names, so that read_vcd finds every cell pin.
    text = re.sub(r"\\\S+", escape_brackets, text)
    write_if_changed(args.out, text)

    known = set()
    for path in args.models:
        known.update(re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M))
        known.update(re.findall(r"^`\w+\((\w+)[,)]", open(path).read(), re.M))
    masters = collections.Counter(re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", text, re.M))
    design = set(re.findall(r"^\s*module\s+(\w+)", text, re.M))
    missing = sorted(m for m in masters if m not in known and m not in design and m != "module")
    if missing:
        fail("no simulation model for " + ", ".join(missing))
    physical = sum(count for master, count in masters.items() if PHYSICAL.match(master))
    cells = sum(masters.values()) - physical
    print(f"netlist: {cells} cells of {len(masters)} masters, {physical} physical-only cells as empty stubs")


# Self-test edit: every root clock gate held open, as with a stuck enable
def open_gates(args):
    text = open(args.netlist).read()
    pattern = re.compile(r"(\\\S*_gate/u_cell\s*\([^;]*?\.ENA\()([^()]*)(\))")
    text, count = pattern.subn(r"\g<1>1'b1\3", text)
    if count == 0:
        fail(f"{args.netlist} has no root clock gate (*_gate/u_cell) to open")
    write_if_changed(args.out, text)
    print(f"opened {count} root clock gates")


# WINDOWS

def read_marks(path):
    marks = {}
    for line in open(path, errors="replace"):
        match = FIGURE.match(line)
        if match:
            if match.group(1) in marks:
                fail(f"{path} gives {match.group(1)} twice")
            marks[match.group(1)] = int(match.group(2))
    missing = [name for name in ("load_begin_ns", "load_end_ns", "idle_begin_ns", "idle_end_ns") if name not in marks]
    if missing:
        fail(f"{path} has no " + ", ".join(missing))
    if not marks["load_begin_ns"] < marks["load_end_ns"] <= marks["idle_begin_ns"] < marks["idle_end_ns"]:
        fail(f"{path} gives windows out of order: {marks}")
    return marks


def windows(args):
    marks = read_marks(args.log)
    if args.compare:
        other = read_marks(args.compare)
        if other != marks:
            fail(f"the marks of {args.compare} ({other}) differ from those of {args.log} ({marks})")
    print(f"{marks['load_begin_ns']} {marks['load_end_ns']} {marks['idle_begin_ns']} {marks['idle_end_ns']}")


# REPORTS

def read_groups(path):
    groups = {}
    for line in open(path):
        fields = line.split()
        if fields and fields[0] in GROUPS and len(fields) >= 5:
            try:
                groups[fields[0]] = dict(zip(PARTS, (float(value) for value in fields[1:5])))
            except ValueError:
                fail(f"{path}: cannot read the line '{line.strip()}'")
    missing = [group for group in GROUPS if group not in groups]
    if missing:
        fail(f"{path} has no row for " + ", ".join(missing))
    return groups


def read_instances(path):
    instances = {}
    started = False
    for line in open(path):
        fields = line.split()
        if not started:
            started = line.startswith("-----")
            continue
        if not fields:
            continue
        if len(fields) != 5:
            fail(f"{path}: cannot read the line '{line.strip()}'")
        try:
            values = [float(value) for value in fields[:4]]
        except ValueError:
            fail(f"{path}: cannot read the line '{line.strip()}'")
        instances[fields[4].replace("\\", "")] = dict(zip(PARTS, values))
    if not instances:
        fail(f"{path} lists no instance")
    return instances


def read_cells(path):
    cells = {}
    for line in open(path):
        fields = line.split()
        if len(fields) != 3:
            fail(f"{path}: cannot read the line '{line.strip()}'")
        cells[fields[0].replace("\\", "")] = (fields[1], fields[2] == "1")
    return cells


def read_annotation(path):
    counts = {}
    for line in open(path):
        fields = line.split()
        if len(fields) == 2 and fields[1].isdigit():
            counts[fields[0]] = int(fields[1])
    if not counts:
        fail(f"{path} gives no count of annotated and unannotated pins")
    counts.setdefault("vcd", 0)
    return counts


def unit_of(name):
    return name.split("/", 1)[0] if "/" in name else "(top level)"


def kind_of(master, clock):
    if clock or master.startswith("ICG"):
        return "clock tree"
    if re.match(r"^(DFF|SDF|DHL|DLL)", master):
        return "registers"
    return "combinational"


def window_power(reports, window, macros, min_annotation):
    groups = read_groups(f"{reports}/{window}.power.rpt")
    instances = read_instances(f"{reports}/{window}.instances.rpt")
    cells = read_cells(f"{reports}/{window}.cells.txt")
    counts = read_annotation(f"{reports}/{window}.annotation.rpt")

    annotated = counts["vcd"] / max(1, sum(counts.values()))
    if annotated * 100 < min_annotation:
        fail(f"{window}: the VCD annotates {annotated:.1%} of the pins ({counts}), under {min_annotation}%")

    missing = [name for name in instances if name not in cells]
    if missing:
        fail(f"{window}: no master known for {len(missing)} instances, such as {missing[0]}")
    macro_total = sum(power["total"] for name, power in instances.items() if cells[name][0] in macros)
    every_total = sum(power["total"] for power in instances.values())
    if abs(macro_total - groups["Macro"]["total"]) > 0.01 * groups["Total"]["total"]:
        fail(f"{window}: the SRAM instances draw {macro_total:.4g} W but the macro group {groups['Macro']['total']:.4g} W")
    if abs(every_total - groups["Total"]["total"]) > 0.01 * groups["Total"]["total"]:
        fail(f"{window}: the instances add up to {every_total:.4g} W but the total is {groups['Total']['total']:.4g} W")

    standard = {part: groups["Total"][part] - groups["Macro"][part] - groups["Pad"][part] for part in PARTS}
    units = collections.defaultdict(lambda: collections.defaultdict(float))
    kinds = collections.defaultdict(float)
    flavours = collections.defaultdict(float)
    for name, power in instances.items():
        master, clock = cells[name]
        if master in macros:
            continue
        units[unit_of(name)]["dynamic"] += power["internal"] + power["switching"]
        units[unit_of(name)]["leakage"] += power["leakage"]
        units[unit_of(name)]["total"] += power["total"]
        kinds[kind_of(master, clock)] += power["internal"] + power["switching"]
        kinds["leakage"] += power["leakage"]
        flavours[FLAVOURS.get(master.rsplit("_", 1)[-1], "other")] += power["leakage"]
    return {"standard": standard, "groups": groups, "annotated": annotated, "counts": counts,
            "units": units, "kinds": kinds,
            "flavours": flavours}


def judge(args):
    macros = set(args.macros.split())
    load = window_power(args.reports, args.load_window, macros, args.min_annotation)
    idle = window_power(args.reports, args.idle_window, macros, args.min_annotation)
    if load["standard"]["total"] <= 0:
        fail("the full-load standard-cell power is zero")
    ratio = idle["standard"]["total"] / load["standard"]["total"]

    lines = [f"parasitics: {args.parasitics}",
             f"SRAM read data between reads: {args.sram}",
             f"windows: full load {args.load_span} ns, idle {args.idle_span} ns"
             + ("" if args.idle_window == "idle" else f" (idle figure taken from the {args.idle_window} window)"),
             "",
             f"{'standard cells (mW)':<22}{'internal':>10}{'switching':>11}{'leakage':>10}{'total':>10}{'annotated':>11}"]
    for label, result in (("full load", load), ("idle", idle)):
        power = result["standard"]
        lines.append(f"{label:<22}" + "".join(f"{power[part] * 1e3:>{width}.4f}" for part, width
                                              in zip(PARTS, (10, 11, 10, 10)))
                     + f"{result['annotated']:>11.1%}")
    lines += [f"{'SRAM macros (mW)':<22}{load['groups']['Macro']['total'] * 1e3:>41.4f} full load, "
              f"{idle['groups']['Macro']['total'] * 1e3:.4f} idle (not counted)",
              "",
              f"ratio idle / full load: {ratio:.2%} (limit {args.limit:g}%)",
              "",
              f"{'idle by kind':<26}{'idle mW':>10}{'load mW':>10}{'idle share':>12}"]
    for kind in ("clock tree", "registers", "combinational", "leakage"):
        lines.append(f"{kind:<26}{idle['kinds'][kind] * 1e3:>10.4f}{load['kinds'][kind] * 1e3:>10.4f}"
                     f"{idle['kinds'][kind] / idle['standard']['total']:>12.1%}")
    lines += ["", f"{'leakage by flavour':<26}{'idle mW':>10}{'load mW':>10}{'idle share':>12}"]
    for flavour in sorted(idle["flavours"], key=idle["flavours"].get, reverse=True):
        lines.append(f"{flavour:<26}{idle['flavours'][flavour] * 1e3:>10.4f}{load['flavours'][flavour] * 1e3:>10.4f}"
                     f"{idle['flavours'][flavour] / idle['standard']['total']:>12.1%}")
    lines += ["", f"{'idle by unit (mW)':<26}{'dynamic':>10}{'leakage':>10}{'total':>10}{'share':>8}{'load total':>12}"]
    for unit in sorted(idle["units"], key=lambda name: idle["units"][name]["total"], reverse=True):
        power = idle["units"][unit]
        lines.append(f"{unit:<26}{power['dynamic'] * 1e3:>10.4f}{power['leakage'] * 1e3:>10.4f}"
                     f"{power['total'] * 1e3:>10.4f}{power['total'] / idle['standard']['total']:>8.1%}"
                     f"{load['units'][unit]['total'] * 1e3:>12.4f}")

    passed = ratio * 100 <= args.limit
    lines += ["", f"POWER {'PASS' if passed else 'FAIL'}: idle standard-cell power is {ratio:.2%} of full load, "
                  f"limit {args.limit:g}%"]
    text = "\n".join(lines) + "\n"
    open(args.summary, "w").write(text)
    print(text, end="")
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser(description="Netlist, window and report steps of the idle-power check.")
    steps = parser.add_subparsers(dest="step", required=True)

    step = steps.add_parser("netlist")
    step.add_argument("netlist")
    step.add_argument("out")
    step.add_argument("models", nargs="+")

    step = steps.add_parser("open-gates")
    step.add_argument("netlist")
    step.add_argument("out")

    step = steps.add_parser("windows")
    step.add_argument("log")
    step.add_argument("--compare")

    step = steps.add_parser("judge")
    step.add_argument("reports")
    step.add_argument("--macros", required=True)
    step.add_argument("--limit", type=float, required=True)
    step.add_argument("--min-annotation", type=float, required=True)
    step.add_argument("--load-window", default="load")
    step.add_argument("--idle-window", default="idle")
    step.add_argument("--load-span", required=True)
    step.add_argument("--idle-span", required=True)
    step.add_argument("--parasitics", required=True)
    step.add_argument("--sram", required=True)
    step.add_argument("--summary", required=True)

    args = parser.parse_args()
    if args.step == "netlist":
        prepare_netlist(args)
    elif args.step == "open-gates":
        open_gates(args)
    elif args.step == "windows":
        windows(args)
    else:
        sys.exit(judge(args))


if __name__ == "__main__":
    main()
