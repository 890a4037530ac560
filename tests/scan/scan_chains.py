import argparse
import glob
import os
import re
import sys

CHAINS = 16
CHAIN_CLOCKS = ["core_clk"] * 14 + ["fft_clk"] * 2
CLOCK_INDEX = {"core_clk": 0, "fft_clk": 1}

STATEMENT = re.compile(r"(?:\\\S*\s|[^;\\])*;")
INSTANCE = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;\s*$", re.S)
PIN = re.compile(r"\s*\.\s*([A-Za-z_]\w*)\s*\(\s*((?:\\\S+\s+|[^()\\])*)\)\s*(,|$)")
ASSIGN = re.compile(r"\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;\s*$")
DECLARATION = re.compile(r"\s*(input|output|inout|wire)\b\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(\\\S+|[A-Za-z_][\w$]*)\s*;\s*$")
FLAVOUR = re.compile(r"_ASAP7_75t_(?:L|SL|R)$")
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(?:L|SL|R)$")
SYNTHESIZED_NAME = re.compile(r"_\d+_$")


def fail(message):
    print(f"FAIL {message}")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text


def kit_cell(cell):
    return FLAVOUR.sub("_ASAP7_75t_R", cell)


def output_pins(model_files):
    pins = {}
    for path in model_files:
        with open(path) as source:
            text = re.sub(r"//[^\n]*", "", source.read())
        for module in re.finditer(r"^\s*module\s+(\w+)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;(.*?)^\s*endmodule", text, re.S | re.M):
            names = set()
            direction = None
            for item in module.group(2).split(","):
                words = re.findall(r"[A-Za-z_]\w*", re.sub(r"\[[^\]]*\]", "", item))
                if words and words[0] in ("input", "output", "inout"):
                    direction = words[0]
                if words and direction == "output":
                    names.add(words[-1])
            for declaration in re.finditer(r"^\s*output\b([^;]*);", module.group(3), re.M):
                for item in declaration.group(1).split(","):
                    words = re.findall(r"[A-Za-z_]\w*", re.sub(r"\[[^\]]*\]", "", item))
                    if words:
                        names.add(words[-1])
            pins[module.group(1)] = names
    return pins


class Netlist:
    def __init__(self, path, pins):
        with open(path) as source:
            self.text = source.read()
        self.instances = {}
        self.drivers = {}
        self.assigns = {}
        self.inputs = set()
        self.outputs = set()
        self.problems = []
        self.parse(pins)

    def declare(self, kind, match):
        name = net_name(match.group(5))
        if match.group(2):
            high, low = int(match.group(3)), int(match.group(4))
            bits = [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
        else:
            bits = [name]
        if kind == "input":
            self.inputs.update(bits)
        elif kind == "output":
            self.outputs.update(bits)

    def parse(self, pins):
        statements = list(STATEMENT.finditer(self.text))
        if not statements:
            self.problems.append("no statements")
            return
        tail = self.text[statements[-1].end():].strip()
        if tail != "endmodule":
            self.problems.append(f"unexpected text after the last statement: {tail[:60]!r}")
        header = statements[0].group(0)
        if not re.match(r"\s*module\s+\w+\s*\(", header):
            self.problems.append(f"first statement is not a module header: {header[:60]!r}")
        for statement in statements[1:]:
            text = statement.group(0)
            head = text.lstrip()
            if head.startswith("module"):
                self.problems.append("more than one module (expected a flat netlist)")
                continue
            match = DECLARATION.match(text)
            if match:
                self.declare(match.group(1), match)
                continue
            match = ASSIGN.match(text)
            if match:
                self.assigns[net_name(match.group(1))] = net_name(match.group(2))
                continue
            match = INSTANCE.match(text)
            if match:
                self.add_instance(match, pins)
                continue
            self.problems.append(f"unparsed statement: {' '.join(text.split())[:100]}")

    def add_instance(self, match, pins):
        cell, name, body = match.group(1), net_name(match.group(2)), match.group(3)
        connections = {}
        position = 0
        body = body.strip()
        while position < len(body):
            pin = PIN.match(body, position)
            if not pin:
                self.problems.append(f"unparsed pin list of {name}: {body[position:position + 60]!r}")
                return
            connections[pin.group(1)] = pin.group(2).strip()
            position = pin.end()
        model = kit_cell(cell)
        if model not in pins and cell not in pins:
            if PHYSICAL.match(cell) and not connections:
                return
            self.problems.append(f"cell {cell} of {name} has no simulation model")
            return
        outputs = pins.get(model, pins.get(cell))
        self.instances[name] = (cell, connections)
        for pin, net in connections.items():
            if pin in outputs and net and not net.startswith("{"):
                net = net_name(net)
                if net in self.drivers:
                    self.problems.append(f"net {net} has two drivers")
                self.drivers[net] = (name, pin)

    def driver(self, net):
        """Driver of a net as (kind, detail): assign, port, constant, pin or none."""
        if net in self.assigns:
            return "assign", self.assigns[net]
        if net in self.inputs:
            return "port", net
        if re.match(r"\d*'[bB][01xXzZ]$", net):
            return "constant", net
        if net in self.drivers:
            return "pin", self.drivers[net]
        return "none", net


def is_scan_flop(cell, connections):
    return "SI" in connections and "QN" in connections and kit_cell(cell).startswith("SDF")


def is_clock_gate(cell):
    return kit_cell(cell).startswith("ICG")


def is_buffer(cell):
    return re.match(r"(BUF|HB|CKBUF)", kit_cell(cell)) is not None


def is_inverter(cell):
    return re.match(r"(INV|CKINV)", kit_cell(cell)) is not None


class ClockTracer:
    def __init__(self, netlist):
        self.netlist = netlist
        self.cache = {}

    def trace(self, net, depth=0):
        """Clock port of a clock net, the synthesized gates on the way and the inversion."""
        if net in self.cache:
            return self.cache[net]
        if depth > 256:
            return None, (), False, f"clock path through {net} does not end"
        kind, detail = self.netlist.driver(net)
        if kind == "assign":
            result = self.trace(detail, depth + 1)
        elif kind == "port":
            result = (detail, (), False, None)
        elif kind == "pin":
            instance, pin = detail
            cell, connections = self.netlist.instances[instance]
            if is_clock_gate(cell) and pin == "GCLK":
                port, gates, inverted, error = self.trace(net_name(connections.get("CLK", "")), depth + 1)
                if SYNTHESIZED_NAME.search(instance.rsplit("/", 1)[-1]):
                    gates = gates + (instance,)
                result = (port, gates, inverted, error)
            elif is_buffer(cell) or is_inverter(cell):
                port, gates, inverted, error = self.trace(net_name(connections.get("A", "")), depth + 1)
                result = (port, gates, inverted ^ is_inverter(cell), error)
            else:
                result = (None, (), False, f"clock net {net} is driven by {cell} {instance}")
        else:
            result = (None, (), False, f"clock net {net} is driven by {kind} {detail}")
        self.cache[net] = result
        return result


def trace_chain(netlist, chain):
    """Flops of a chain in shift order, traced back from its scan_out port.

    On a fault the flops between the fault and scan_out are returned with it.
    """
    flops = []
    inversions = 0
    seen = set()
    net = f"scan_out[{chain}]"
    start = f"scan_in[{chain}]"
    if net not in netlist.outputs:
        return [], 0, f"no output port {net}"
    error = "trace does not end"
    for _ in range(len(netlist.instances) + len(netlist.assigns) + 2):
        kind, detail = netlist.driver(net)
        if kind == "assign":
            net = detail
            continue
        if kind == "port":
            error = None if detail == start else f"reaches port {detail} instead of {start}"
            break
        if kind != "pin":
            where = f"into {flops[-1]}" if flops else "to the scan output"
            error = f"link {where} is driven by {kind} {detail}"
            break
        instance, pin = detail
        if instance in seen:
            error = f"loop through {instance}"
            break
        seen.add(instance)
        cell, connections = netlist.instances[instance]
        if is_scan_flop(cell, connections) and pin == "QN":
            flops.append(instance)
            inversions ^= 1
            net = net_name(connections["SI"])
        elif is_buffer(cell) and pin == "Y":
            net = net_name(connections.get("A", ""))
        elif is_inverter(cell) and pin == "Y":
            inversions ^= 1
            net = net_name(connections.get("A", ""))
        else:
            error = f"link is driven by {cell} {instance} pin {pin}"
            break
    flops.reverse()
    return flops, inversions, error


def model_files(flow_home, sram_dir):
    kit = os.path.join(flow_home, "platforms/asap7/verilog/stdcell")
    files = sorted(glob.glob(os.path.join(kit, "asap7sc7p5t_*_RVT_*.v")))
    files += sorted(glob.glob(os.path.join(sram_dir, "*.sv")))
    return files


def load(netlist_path, flow_home, sram_dir):
    files = model_files(flow_home, sram_dir)
    if not any("SEQ" in os.path.basename(path) for path in files):
        fail(f"no sequential cell models under {flow_home}")
        return None
    netlist = Netlist(netlist_path, output_pins(files))
    for problem in netlist.problems[:20]:
        fail(f"netlist: {problem}")
    if netlist.problems:
        return None
    return netlist


def trace_all(netlist):
    clocks = ClockTracer(netlist)
    results = []
    ok = True
    on_chain = set()
    for chain in range(CHAINS):
        flops, inversions, error = trace_chain(netlist, chain)
        entry = {"chain": chain, "flops": flops, "inversions": inversions,
                 "clock": None, "gated": 0, "error": error}
        on_chain.update(flops)
        if not error:
            ports = set()
            for flop in flops:
                port, gates, inverted, clock_error = clocks.trace(net_name(netlist.instances[flop][1].get("CLK", "")))
                if clock_error or inverted:
                    entry["error"] = f"{flop}: {clock_error or 'inverted clock'}"
                    break
                ports.add(port)
                if gates:
                    entry["gated"] += 1
            if not entry["error"]:
                if len(ports) != 1:
                    entry["error"] = f"flops on clocks {sorted(ports)}"
                else:
                    entry["clock"] = ports.pop()
                    if entry["clock"] != CHAIN_CLOCKS[chain]:
                        entry["error"] = f"chain on {entry['clock']}, expected {CHAIN_CLOCKS[chain]}"
        if entry["error"]:
            ok = False
        results.append(entry)

    scan_flops = [name for name, (cell, connections) in netlist.instances.items()
                  if is_scan_flop(cell, connections)]
    orphans = [name for name in scan_flops if name not in on_chain]
    return results, scan_flops, orphans, ok


def synthesized_gates(netlist):
    gates = [name for name, (cell, _) in netlist.instances.items() if is_clock_gate(cell)]
    synthesized = [name for name in gates if SYNTHESIZED_NAME.search(name.rsplit("/", 1)[-1])]
    return gates, synthesized


def write_simulation_netlist(netlist, path):
    text = re.sub(r"(?m)^([ \t]*)((?:TAPCELL|FILLER|DECAP)\w*)\s+(\\\S+|\S+)\s*\(\s*\)\s*;[ \t]*\n", "", netlist.text)
    text = re.sub(r"(?m)^(\s*[A-Za-z_]\w*?)_ASAP7_75t_S?L(\s)", r"\1_ASAP7_75t_R\2", text)
    text = re.sub(r"(?m)^(\s*)(SDFHx\d)_ASAP7_75t_R(\s)", r"\1scan_flop_\2\3", text)
    with open(path, "w") as out:
        out.write(text)


def prepare(arguments):
    netlist = load(arguments.netlist, arguments.flow_home, arguments.sram)
    if netlist is None:
        return 1
    os.makedirs(arguments.out, exist_ok=True)
    results, scan_flops, orphans, ok = trace_all(netlist)
    gates, synthesized = synthesized_gates(netlist)

    print(f"netlist {arguments.netlist}: {len(netlist.instances)} cells, {len(scan_flops)} scan flops, "
          f"{len(gates)} clock gates ({len(synthesized)} synthesized)")
    for entry in results:
        if entry["error"]:
            fail(f"chain {entry['chain']}: {entry['error']}")
        else:
            print(f"chain {entry['chain']:2d}: {len(entry['flops'])} flops on {entry['clock']}, "
                  f"{entry['gated']} behind synthesized gates, "
                  f"scan_out {'inverted' if entry['inversions'] else 'true'}")
    if orphans:
        ok = False
        fail(f"{len(orphans)} scan flops on no chain, first {orphans[:5]}")
    if sum(entry["gated"] for entry in results) == 0:
        ok = False
        fail("no chain passes through a synthesized clock gate")

    with open(os.path.join(arguments.out, "chains.txt"), "w") as table:
        for entry in results:
            length = -1 if entry["error"] else len(entry["flops"])
            clock = CLOCK_INDEX.get(entry["clock"] or CHAIN_CLOCKS[entry["chain"]])
            table.write(f"{entry['chain']} {length} {entry['inversions']} {clock} {entry['gated']}\n")
    with open(os.path.join(arguments.out, "chain_order.txt"), "w") as order:
        for entry in results:
            for position, flop in enumerate(entry["flops"]):
                order.write(f"{entry['chain']} {position} {flop}\n")
    write_simulation_netlist(netlist, os.path.join(arguments.out, "netlist.v"))
    return 0 if ok else 2


def reconnect(text, instance, pin, net):
    """Reconnect one pin of one instance by a text edit."""
    escaped = "\\" + instance + " " if not re.match(r"[A-Za-z_][\w$]*$", instance) else instance
    start = text.find(" " + escaped + " (")
    if start < 0:
        start = text.find(" " + escaped + "(")
    if start < 0:
        raise SystemExit(f"FAIL instance {instance} not found")
    end = text.find(";\n", start)
    statement = text[start:end]
    edited, count = re.subn(r"\." + pin + r"\((?:\\\S+\s+|[^()\\])*\)", f".{pin}({net})", statement, count=1)
    if count != 1:
        raise SystemExit(f"FAIL pin {pin} of {instance} not found")
    return text[:start] + edited + text[end:]


def break_netlist(arguments):
    netlist = load(arguments.netlist, arguments.flow_home, arguments.sram)
    if netlist is None:
        return 1
    text = netlist.text
    for chain, pin in ((arguments.tie_si, "SI"), (arguments.tie_se, "SE")):
        if chain is None:
            continue
        flops, _, error = trace_chain(netlist, chain)
        if error:
            raise SystemExit(f"FAIL chain {chain} of the source netlist: {error}")
        victim = flops[len(flops) // 2]
        text = reconnect(text, victim, pin, "1'b0")
        print(f"chain {chain}: {pin} of {victim} (flop {len(flops) // 2} of {len(flops)}) tied to 1'b0")
    if arguments.bypass_gates:
        # The gate's output net is driven from its clock input instead, so
        # the bypass holds with the clock tree's buffers below the gate.
        _, synthesized = synthesized_gates(netlist)
        assigns = []
        for index, gate in enumerate(synthesized):
            connections = netlist.instances[gate][1]
            gated = connections["GCLK"].strip()
            clock = connections["CLK"].strip()
            spare = f"bypass_gclk_{index}"
            text = reconnect(text, gate, "GCLK", spare)
            assigns.append(f"  wire {spare};\n  assign {gated} = {clock} ;\n")
        end = text.rfind("endmodule")
        text = text[:end] + "".join(assigns) + text[end:]
        print(f"{len(synthesized)} synthesized clock gates bypassed")
    with open(arguments.out, "w") as out:
        out.write(text)
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--sram", default=os.path.join(os.path.dirname(__file__), "../../sram"))
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("prepare")
    command.add_argument("netlist")
    command.add_argument("out")
    command = commands.add_parser("break")
    command.add_argument("netlist")
    command.add_argument("out")
    command.add_argument("--tie-si", type=int)
    command.add_argument("--tie-se", type=int)
    command.add_argument("--bypass-gates", action="store_true")
    arguments = parser.parse_args()
    if not os.path.isfile(arguments.netlist):
        fail(f"netlist {arguments.netlist} not found")
        return 1
    return prepare(arguments) if arguments.command == "prepare" else break_netlist(arguments)


if __name__ == "__main__":
    sys.exit(main())
