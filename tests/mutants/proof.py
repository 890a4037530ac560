#!/usr/bin/env python3
"""Build and run the equivalence proof of one surviving mutant against the current RTL."""
import argparse
import importlib.util
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
PACKAGE = ROOT / "rtl" / "cimbalom_pkg.sv"


class BuildError(Exception):
    pass


def load(name):
    path = HERE / f"{name}.py"
    if not path.is_file():
        raise BuildError(f"no proof named {name} ({path} is missing)")
    loader = importlib.util.spec_from_file_location(f"proof_{name}", path)
    spec = importlib.util.module_from_spec(loader)
    loader.loader.exec_module(spec)
    spec.NAME = name
    return spec


def substitute(text, old, new, where):
    count = text.count(old)
    if count != 1:
        raise BuildError(f"{where}: the text to replace is found {count} times, not once:\n{old}")
    return text.replace(old, new)


def label(name):
    return re.sub(r"\W+", "_", name).strip("_")


def yosys(script, work, log):
    result = subprocess.run(["yosys", "-q", "-l", log, "-p", script], cwd=work,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        raise BuildError(f"yosys failed, see {work / log}\n{result.stdout[-2000:]}")


# COPIES

def write_copies(spec, work, fault, source_path):
    source = source_path.read_text()
    header = re.compile(rf"^module {spec.MODULE}\b", re.M)
    if len(header.findall(source)) != 1:
        raise BuildError(f"{source_path}: module {spec.MODULE} is not declared exactly once")

    original = header.sub(f"module {spec.NAME}_original", source)
    mutant = header.sub(f"module {spec.NAME}_mutant", source)
    for old, new in spec.MUTATION:
        mutant = substitute(mutant, old, new, f"{source_path}, mutation")
    if fault:
        for old, new in spec.FAULT:
            mutant = substitute(mutant, old, new, f"{source_path}, observable fault")

    (work / "original.sv").write_text(original)
    (work / "mutant.sv").write_text(mutant)


def library(spec):
    # Modules that the copied module instantiates, shared by both copies
    paths = [ROOT / name for name in getattr(spec, "LIBRARY", [])]
    missing = [str(path) for path in paths if not path.is_file()]
    if missing:
        raise BuildError(f"library files are missing: {missing}")
    return " ".join(str(path) for path in paths)


def write_pair(spec, work):
    top = f"{spec.NAME}_original"
    yosys(f"read_slang --top {top} {PACKAGE} {library(spec)} original.sv; write_json ports.json", work,
          "ports.log")
    ports = json.loads((work / "ports.json").read_text())["modules"][top]["ports"]

    declarations = []
    for name, port in ports.items():
        width = len(port["bits"])
        if port["direction"] == "input":
            declarations.append(f"  input  logic [{width - 1}:0] {name}")
        else:
            for copy in ("original", "mutant"):
                declarations.append(f"  output logic [{width - 1}:0] {copy}_{name}")

    lines = [f"module {spec.NAME}_pair ("]
    lines.append(",\n".join(declarations))
    lines.append(");")
    for copy in ("original", "mutant"):
        connections = []
        for name, port in ports.items():
            signal_name = name if port["direction"] == "input" else f"{copy}_{name}"
            connections.append(f"    .{name} ({signal_name})")
        lines.append(f"  {spec.NAME}_{copy} u_{copy} (\n" + ",\n".join(connections) + "\n  );")
    lines.append("endmodule")
    (work / "pair.sv").write_text("\n".join(lines) + "\n")


def flatten(spec, work):
    # Registers come out as ports named after their instance path, for the check to
    # compare; so do the wires that the proof's file names, in both copies.
    wires = " ".join(f"w:u_{copy}.{wire}" for wire in getattr(spec, "WIRES", []) for copy in ("original", "mutant"))
    expose = f"expose {wires}; " if wires else ""
    shared = getattr(spec, "SHARED", [])
    # Undefined bits, such as a bit selected beyond a vector's end, are free in
    # each copy apart; a proof may have them read 0 in both instead.
    zero = "setundef -zero; " if getattr(spec, "UNDEFINED_ZERO", False) else ""
    read = (f"read_slang --top {spec.NAME}_pair {PACKAGE} {library(spec)} original.sv mutant.sv pair.sv; "
            f"proc; flatten; memory -nomap; memory_map; opt_clean; {zero}")
    if shared:
        yosys(f"{read}write_json whole.json", work, "whole.log")
        check_shared(spec, work, json.loads((work / "whole.json").read_text())["modules"][f"{spec.NAME}_pair"])
    # The mutant reads the original's copy of each shared signal, and its own
    # logic for it goes. Registers are ports by then, so that none of the
    # mutant's is lost with the logic that read it.
    connect = "".join(f"connect -nomap -set u_mutant.{name} u_original.{name}; " for name in shared)
    connect = f"cd {spec.NAME}_pair; {connect}cd; opt_clean; check -assert; " if shared else ""
    yosys(f"{read}{expose}expose -dff; {connect}"
          f"rename {spec.NAME}_pair {spec.NAME}_flat; write_rtlil flat.il; write_json flat.json",
          work, "flatten.log")
    ports = json.loads((work / "flat.json").read_text())["modules"][f"{spec.NAME}_flat"]["ports"]
    lost = [wire for wire in getattr(spec, "WIRES", []) if f"u_original.{wire}" not in ports]
    if lost:
        raise BuildError(f"wires not found to expose: {lost}")


def check_shared(spec, work, module):
    """A signal may be shared when its fan-in in the mutant holds no line that the
    mutation changed and reaches only inputs, shared signals and registers that
    the check compares in every cycle; the two copies then hold it equal anyway."""
    original = (work / "original.sv").read_text().splitlines()
    mutant = (work / "mutant.sv").read_text().splitlines()
    if len(original) != len(mutant):
        raise BuildError("the mutation changes the line count, so its lines cannot be told apart")
    changed = {index + 1 for index, (old, new) in enumerate(zip(original, mutant)) if old != new}

    names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            names.setdefault(bit, set()).add(name)
    drivers = {}
    for name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                for bit in bits:
                    drivers[bit] = name

    shared = set(getattr(spec, "SHARED", []))
    for signal in shared:
        net = module["netnames"].get(f"u_mutant.{signal}")
        if net is None:
            raise BuildError(f"shared signal {signal} is not found in the mutant")
        waiting = [bit for bit in net["bits"] if isinstance(bit, int)]
        seen = set()
        while waiting:
            bit = waiting.pop()
            if bit in seen or bit not in drivers:
                continue
            seen.add(bit)
            cell = module["cells"][drivers[bit]]
            for line in re.findall(r"mutant\.sv:(\d+)\.", cell["attributes"].get("src", "")):
                if int(line) in changed:
                    raise BuildError(f"shared signal {signal} depends on line {line}, which the mutation changes")
            if "dff" in cell["type"] and f"u_mutant.{signal}" not in names[bit]:
                held = {name.split(".", 1)[1] for name in names[bit] if name.startswith("u_mutant.")}
                if not held:
                    raise BuildError(f"shared signal {signal} depends on an unnamed register")
                if held & shared:
                    continue
                exact = getattr(spec, "EXACT", {})
                for register in held & set(spec.DIFFER):
                    index = module["netnames"][f"u_mutant.{register}"]["bits"].index(bit)
                    if index not in exact.get(register, ()):
                        raise BuildError(f"shared signal {signal} depends on bit {index} of {register},"
                                         " which may differ")
                continue
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) == "input":
                    waiting.extend(bit for bit in bits if isinstance(bit, int))


# CHECK

def write_check(spec, work, minimum, outputs_only):
    flat_name = f"{spec.NAME}_flat"
    flat = json.loads((work / "flat.json").read_text())["modules"][flat_name]["ports"]
    width = {name: len(port["bits"]) for name, port in flat.items()}
    inputs = [name for name, port in flat.items() if port["direction"] == "input"]

    def named(expression):
        # O{x} and M{x}: register x of each copy; P{x} and Q{x}: output x of each copy
        expression = re.sub(r"O\{([^}]+)\}", lambda match: f"\\u_original.{match.group(1)} ", expression)
        expression = re.sub(r"M\{([^}]+)\}", lambda match: f"\\u_mutant.{match.group(1)} ", expression)
        expression = re.sub(r"P\{([^}]+)\}", lambda match: f"\\original_{match.group(1)} ", expression)
        return re.sub(r"Q\{([^}]+)\}", lambda match: f"\\mutant_{match.group(1)} ", expression)

    used = set()

    def asserted(name, condition):
        if name in used:
            raise BuildError(f"assertion label {name} is used twice")
        used.add(name)
        return f"    if (settled) {name}: assert ({named(condition)});"

    def each(prefix, conditions):
        if len(conditions) == 1:
            return [asserted(prefix, conditions[0])]
        return [asserted(f"{prefix}_{index}", condition) for index, condition in enumerate(conditions)]

    lines = ["`default_nettype none", f"module {spec.NAME}_check ("]
    lines.append(",\n".join(f"  input wire [{width[name] - 1}:0] {name}" for name in inputs))
    lines.append(");")
    for name in flat:
        if flat[name]["direction"] == "output":
            lines.append(f"  wire [{width[name] - 1}:0] \\{name} ;")
    lines.append(f"  {flat_name} u_flat (")
    lines.append(",\n".join(f"    .\\{name} (\\{name} )" for name in flat))
    lines.append("  );")
    lines.append(f"""
  // Consecutive reset edges, up to eight
  reg [3:0] age;
  initial age = 4'd0;
  always @(posedge clk) begin
    age <= reset ? (age == 4'd8 ? 4'd8 : age + 4'd1) : 4'd0;
  end

  // A reset from its second cycle on
  wire window = reset && age != 4'd0;

  // Both copies start from one state, and the first cycle is a reset.
  reg settled;
  initial settled = 1'b0;
  always @(posedge clk) settled <= 1'b1;
  initial assume (reset);

  always @* begin
    if (age != 4'd0 && age < 4'd{minimum}) assume (reset);
    invariant_age: assert (age <= 4'd8);
  end
""")
    lines.extend(named(line) for line in spec.EXTRA)

    # A shared register is one register of both copies, so it is not compared.
    registers = sorted({name.split(".", 1)[1] for name in flat if name.startswith("u_original.")}
                       - set(getattr(spec, "SHARED", [])))
    lines.append("")
    lines.append("  initial begin")
    for register in registers:
        lines.append(f"    assume (\\u_original.{register}  == \\u_mutant.{register} );")
    lines.append("  end")
    lines.append("")

    lines.append("  always @* begin")
    for assumption in spec.ASSUME:
        lines.append(f"    assume ({named(assumption)});")
    if not outputs_only:
        for index, invariant in enumerate(spec.INVARIANTS):
            lines.append(asserted(f"invariant_{index}", invariant))
        for register in registers:
            conditions = spec.DIFFER.get(register, [f"M{{{register}}} == O{{{register}}}"])
            lines.extend(each(f"register_{label(register)}", conditions))
        # Bits of a register that may differ elsewhere, which a shared signal reads
        for register, bits in getattr(spec, "EXACT", {}).items():
            mutant = ", ".join(f"M{{{register}}}[{bit}]" for bit in bits)
            original = ", ".join(f"O{{{register}}}[{bit}]" for bit in bits)
            lines.append(asserted(f"exact_{label(register)}", f"{{{mutant}}} == {{{original}}}"))
    outputs = sorted(name[len("original_"):] for name in flat if name.startswith("original_"))
    for output in outputs:
        conditions = spec.OUTPUTS.get(output, [f"Q{{{output}}} == P{{{output}}}"])
        lines.extend(each(f"output_{label(output)}", conditions))
    lines.append("  end")
    lines.append("endmodule")
    (work / "check.sv").write_text("\n".join(lines) + "\n")

    unknown = (set(spec.DIFFER) - set(registers)) | (set(spec.OUTPUTS) - set(outputs))
    if unknown:
        raise BuildError(f"the check names registers or outputs that the copies do not have: {sorted(unknown)}")


def write_sby(spec, work, mode, depth, solver, timeout):
    (work / "proof.sby").write_text(f"""[options]
mode {mode}
depth {depth}
timeout {timeout}

[engines]
smtbmc {solver}

[script]
read_rtlil flat.il
read -formal check.sv
prep -top {spec.NAME}_check

[files]
flat.il
check.sv
""")


# RUN

def descendants(pid):
    children = {}
    for line in subprocess.run(["ps", "-eo", "pid=,ppid="], stdout=subprocess.PIPE, text=True).stdout.splitlines():
        child, parent = map(int, line.split())
        children.setdefault(parent, []).append(child)
    found = []
    waiting = [pid]
    while waiting:
        for child in children.get(waiting.pop(), []):
            found.append(child)
            waiting.append(child)
    return found


def prove(work, timeout):
    log = work / "sby.log"
    start = time.monotonic()
    with open(log, "w") as output:
        process = subprocess.Popen(["sby", "-f", "proof.sby"], cwd=work, stdout=output, stderr=subprocess.STDOUT)
        # sby's own time-out ends the solvers. Should sby itself hang, it and
        # every process under it are ended here; sby puts its solvers in
        # process groups of their own, so a group kill would miss them.
        try:
            process.wait(timeout=timeout + 60)
        except subprocess.TimeoutExpired:
            for pid in [process.pid] + descendants(process.pid):
                try:
                    os.kill(pid, signal.SIGKILL)
                except ProcessLookupError:
                    pass
            process.wait()
    seconds = time.monotonic() - start

    status_file = work / "proof" / "status"
    status = status_file.read_text().split()[0] if status_file.is_file() else "ERROR"
    if process.returncode < 0:
        status = "TIMEOUT"

    # Failed assertions of the trace from reset
    failed = []
    trace = None
    for line in log.read_text().splitlines():
        found = re.search(r"summary: +counterexample trace( \[(\w+)\])?:", line)
        if found:
            trace = found.group(2) or "bmc"
            continue
        found = re.search(r"summary: +failed assertion \S+?\.(\w+) at .*?(step (\d+))?$", line)
        if found and trace in ("basecase", "bmc"):
            step = found.group(3)
            failed.append(found.group(1) + (f"@{step}" if step else ""))
    return status, seconds, failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name", help="proof: a file NAME.py beside this script, such as divider_hold")
    parser.add_argument("work", type=Path, help="folder for the copies, the check and the solver run")
    parser.add_argument("--fault", action="store_true", help="add the proof's observable fault to the mutant")
    parser.add_argument("--minimum", type=int, help="shortest reset in cycles, in place of the proof's own")
    parser.add_argument("--outputs-only", action="store_true", help="compare outputs only, without invariants")
    parser.add_argument("--mode", default="prove", choices=["prove", "bmc"])
    parser.add_argument("--depth", type=int)
    parser.add_argument("--solver", help="smtbmc solver, in place of the proof's own")
    parser.add_argument("--timeout", type=int, help="seconds, in place of the proof's own")
    parser.add_argument("--source", type=Path, help="RTL file to copy, in place of the one under rtl/")
    parser.add_argument("--no-assume", action="store_true", help="leave out the proof's assumptions on its inputs")
    parser.add_argument("--share", action="append", default=[], help="one more signal to share")
    arguments = parser.parse_args()

    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    shutil.rmtree(work / "proof", ignore_errors=True)

    try:
        spec = load(arguments.name)
        if arguments.no_assume:
            spec.ASSUME = []
        spec.SHARED = list(getattr(spec, "SHARED", [])) + arguments.share
        minimum = arguments.minimum or spec.MINIMUM
        if not 1 <= minimum <= 8:
            raise BuildError(f"shortest reset {minimum} is outside 1 to 8")
        timeout = arguments.timeout or spec.TIMEOUT
        write_copies(spec, work, arguments.fault, (arguments.source or ROOT / spec.SOURCE).resolve())
        write_pair(spec, work)
        flatten(spec, work)
        write_check(spec, work, minimum, arguments.outputs_only)
        write_sby(spec, work, arguments.mode, arguments.depth or spec.DEPTH, arguments.solver or spec.SOLVER,
                  timeout)
    except BuildError as error:
        print(f"RESULT ERROR 0 build: {error}")
        sys.exit(1)

    status, seconds, failed = prove(work, timeout)
    print(f"RESULT {status} {seconds:.0f} {','.join(failed) or '-'}")
    sys.exit(0 if status == "PASS" else 1)


if __name__ == "__main__":
    main()
