#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import shlex
import subprocess
import sys
import tempfile
import textwrap

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RULES = ("padding", "trunk", "tracks")
OPENROAD = "openroad -threads 2 -no_splash -exit"


class ReportError(Exception):
    pass


# TOOL OUTPUT

RULE_LINE = re.compile(r"^RULE (\w+) (\w+)((?: \w+=\S+)*)$")
VERDICT_LINE = re.compile(r"^(PASS|FAIL) (\w+): ")
SUMMARY_LINE = re.compile(r"^(PASS|FAIL) report_product_rules: (.*)$")
HEADER_LINE = re.compile(r"^report_product_rules: (\S+)$")

DETAIL_LINES = {
    "padding": [
        r"      padding: \d+ scan flops, \d+ clock gates, \d+ cells with \d+ or more inputs, "
        r"\d+ site \([\d.]+ um\) each side",
        r"      padding: \d+ cells are off the rows, so the placement is not legalized yet",
        r"      \S+ \(\S+\): (west|east) .+",
        r"(PASS|FAIL) padding: .+",
    ],
    "trunk": [
        r"      clock ports: \S.*",
        r"      trunk \S+: \d+ nets, \d+ leaf nets, \d+ sinks",
        r"      trunk wires: \d+ nets detailed, \d+ from global-route guides, \d+ unrouted",
        r"      trunk length per layer: .*",
        r"(PASS|FAIL) trunk: .+",
    ],
    "tracks": [
        r"      tracks M\d+: \d+ reserved, \d+ held by obstructions, \d+ shapes measured, "
        r"\d+ too close, \d+ macro shapes too close",
        r"      tracks M\d+: reserved wire [\d.]+ um wide, spacing [\d.]+ um",
        r"      M\d+ (wire|special|pin|fill|obstruction|instance) \S+ \(.+\) .+",
        r"(PASS|FAIL) tracks: .+",
    ],
}

REQUIRED = {
    ("padding", "result"): "checked expected figure limit verdict scan_flops clock_gates many_inputs "
                           "min_inputs sites band_um off_rows",
    ("trunk", "result"): "layers limit checked figure verdict",
    ("trunk", "measured"): "total_dbu on_layers_dbu total_um unrouted guides ports per_layer_um",
    ("tracks", "result"): "checked figure limit layers step verdict",
    ("tracks", "layer"): "reserved held checked figure limit block macros verdict width_um spacing_um",
}


def parse_output(text):
    sections = {}
    current = None
    header = None
    summary = None
    for line_number, line in enumerate(text.splitlines(), 1):
        line = line.rstrip()
        if not line:
            continue
        where = f"line {line_number}"
        if summary is not None:
            raise ReportError(f"{where}: output after the closing line: {line!r}")
        rule_match = RULE_LINE.match(line)
        if rule_match:
            rule, kind, fields = rule_match.groups()
            fields = dict(re.findall(r"(\w+)=(\S+)", fields))
            if rule not in RULES:
                raise ReportError(f"{where}: unknown rule {rule!r}")
            if kind == "begin":
                if current is not None:
                    raise ReportError(f"{where}: {rule} begins inside the {current} section")
                if rule in sections:
                    raise ReportError(f"{where}: second {rule} section")
                sections[rule] = {"parts": {}, "verdicts": [], "result": None}
                current = rule
            elif current != rule:
                raise ReportError(f"{where}: {rule} figures outside their section")
            elif kind == "result":
                sections[rule]["result"] = fields
                current = None
            else:
                sections[rule]["parts"][kind] = fields
            continue
        if current is not None:
            if not any(re.fullmatch(pattern, line) for pattern in DETAIL_LINES[current]):
                raise ReportError(f"{where}: unparsed line in the {current} section: {line!r}")
            verdict = VERDICT_LINE.match(line)
            if verdict:
                sections[current]["verdicts"].append(verdict.group(1))
            continue
        if SUMMARY_LINE.match(line):
            summary = SUMMARY_LINE.match(line).groups()
        elif HEADER_LINE.match(line) and header is None:
            header = HEADER_LINE.match(line).group(1)
        elif VERDICT_LINE.match(line) or line.startswith("[ERROR") or "Error" in line.split(":")[0]:
            raise ReportError(f"{where}: {line}")
    if current is not None:
        raise ReportError(f"the output ends inside the {current} section")
    for rule in RULES:
        if rule not in sections:
            raise ReportError(f"the output has no {rule} section")
    if header is None:
        raise ReportError("the output does not name its database")
    if summary is None:
        raise ReportError("the output has no closing line, so the tool stopped early")
    return header, sections, summary


def number(fields, key, rule):
    try:
        return float(fields[key])
    except ValueError:
        raise ReportError(f"{rule}: {key}={fields[key]} is not a number")


def need(fields, keys, rule):
    missing = [key for key in keys.split() if key not in fields]
    if missing:
        raise ReportError(f"{rule}: figures lack {', '.join(missing)}")


# Each verdict is worked out again from the figures and must agree with the
# one the tool printed, in both its figure line and its PASS or FAIL lines.
def check_rules(sections, summary):
    for rule in RULES:
        section = sections[rule]
        result = section["result"]
        need(result, REQUIRED[(rule, "result")], rule)
        if rule == "padding":
            checked = number(result, "checked", rule)
            passed = (checked > 0 and checked == number(result, "expected", rule)
                      and number(result, "figure", rule) <= number(result, "limit", rule))
        elif rule == "trunk":
            if result["figure"] == "none":
                passed = False
            else:
                need(result, REQUIRED[(rule, "measured")], rule)
                total = number(result, "total_dbu", rule)
                share = 100.0 * number(result, "on_layers_dbu", rule) / total if total > 0 else 0.0
                if f"{share:.2f}" != result["figure"]:
                    raise ReportError(f"trunk: share {result['figure']}% does not follow from the lengths ({share:.2f}%)")
                passed = (total > 0 and number(result, "checked", rule) > 0
                          and number(result, "unrouted", rule) == 0 and share >= number(result, "limit", rule))
        else:
            layers = result["layers"].split(",")
            if sorted(layers) != sorted(section["parts"]):
                raise ReportError(f"tracks: figures for {sorted(section['parts'])}, expected {layers}")
            passed = True
            for layer in layers:
                part = section["parts"][layer]
                need(part, REQUIRED[(rule, "layer")], f"tracks {layer}")
                figure = number(part, "figure", rule)
                if figure != number(part, "block", rule) + number(part, "macros", rule):
                    raise ReportError(f"tracks {layer}: figure is not the sum of block and macro shapes")
                layer_passed = figure <= number(part, "limit", rule)
                if part["verdict"] != ("PASS" if layer_passed else "FAIL"):
                    raise ReportError(f"tracks {layer}: verdict {part['verdict']} against the figures")
                passed = passed and layer_passed
            for key in ("checked", "figure"):
                if number(result, key, rule) != sum(number(section["parts"][layer], key, rule) for layer in layers):
                    raise ReportError(f"tracks: {key} is not the sum over the layers")
            passed = passed and number(result, "figure", rule) <= number(result, "limit", rule)
        verdict = "PASS" if passed else "FAIL"
        if result["verdict"] != verdict:
            raise ReportError(f"{rule}: verdict {result['verdict']} against the figures, which give {verdict}")
        printed = section["verdicts"]
        if verdict == "PASS" and (not printed or "FAIL" in printed):
            raise ReportError(f"{rule}: PASS in the figures but {printed or 'no'} verdict lines")
        if verdict == "FAIL" and "FAIL" not in printed:
            raise ReportError(f"{rule}: FAIL in the figures but no FAIL line")

    failures = sum(section["verdicts"].count("FAIL") for section in sections.values())
    state, text = summary
    if state == "PASS" and failures > 0:
        raise ReportError(f"closing line says PASS after {failures} FAIL lines")
    if state == "FAIL":
        count = re.match(r"(\d+) failures?$", text)
        if not count or int(count.group(1)) != failures:
            raise ReportError(f"closing line {text!r} against {failures} FAIL lines")


def run_tool(tool, database, log):
    command = shlex.split(tool) + [os.path.join(REPO, "flow", "report_product_rules.tcl")]
    environment = dict(os.environ, REPORT_DB=database)
    with open(log, "w") as out:
        status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, env=environment).returncode
    return status


# SOURCES

def specification_rules():
    path = os.path.join(REPO, "doc", "specification.rst")
    lines = open(path).read().splitlines()
    try:
        start = lines.index("Product rules")
    except ValueError:
        raise ReportError("the specification has no Product rules section")
    bullets = []
    for index in range(start + 2, len(lines)):
        line = lines[index]
        if index + 1 < len(lines) and re.fullmatch(r"-+", lines[index + 1]):
            break
        if line.startswith("* "):
            bullets.append(line[2:].strip())
        elif line.startswith("  ") and bullets and line.strip():
            bullets[-1] += " " + line.strip()
    texts = {}
    for rule, word in (("padding", "padding"), ("trunk", "trunk"), ("tracks", "track")):
        found = [bullet for bullet in bullets if word in bullet]
        if len(found) != 1:
            raise ReportError(f"the Product rules section has {len(found)} items on {word}")
        texts[rule] = found[0]
    return texts


def git(*arguments):
    result = subprocess.run(["git", "-C", REPO, *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        raise ReportError(f"git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout


def commit_state(output):
    head = git("rev-parse", "HEAD").strip()
    # The report itself is left out, so a regenerated copy is not counted.
    own = os.path.relpath(os.path.abspath(output), REPO)
    changed = [line[3:] for line in git("status", "--porcelain", "--untracked-files=all").splitlines()
               if line[3:] != own]
    return head, changed


def exports(text):
    values = {}
    for name, operator, value in re.findall(r"^export\s+(\w+)\s*(\??=)\s*(.*?)\s*$", text, re.M):
        if operator == "?=" and name in values:
            continue
        values[name] = value
    return values


def rule_script_changes(stock):
    with tempfile.TemporaryDirectory() as scratch:
        copy = os.path.join(scratch, "asap7")
        result = subprocess.run([sys.executable, os.path.join(REPO, "flow", "product_rules.py"),
                                 "--stock", stock, "--out", copy], capture_output=True, text=True)
        if result.returncode != 0:
            raise ReportError(f"product_rules.py: {result.stderr.strip()}")
        stock_settings = exports(open(os.path.join(stock, "config.mk")).read())
        copy_text = open(os.path.join(copy, "config.mk")).read()
        stock_text = open(os.path.join(stock, "config.mk")).read()
        if not copy_text.startswith(stock_text):
            raise ReportError("the copy's config.mk does not begin with the kit's")
        settings = []
        for name, value in exports(copy_text[len(stock_text):]).items():
            settings.append((name, stock_settings.get(name), value))

        files = []
        for folder, _, names in os.walk(copy):
            for name in sorted(names):
                path = os.path.join(folder, name)
                relative = os.path.relpath(path, copy)
                if os.path.islink(path) or relative == "config.mk":
                    continue
                stock_path = os.path.join(stock, relative)
                added = open(path).read()
                if os.path.isfile(stock_path):
                    original = open(stock_path).read()
                    if not added.startswith(original):
                        raise ReportError(f"the copy's {relative} does not begin with the kit's")
                    added = added[len(original):]
                    files.append((relative, "changed", [line.strip() for line in added.splitlines()
                                                        if line.strip() and not line.startswith("#")]))
                else:
                    values = re.findall(r"^set ::(product_\w+) (.+?)\s*(?:;#.*)?$", added, re.M)
                    files.append((relative, "added", values))
    callers = sorted(os.path.join("flow", name) for name in os.listdir(os.path.join(REPO, "flow"))
                     if name.endswith(".tcl")
                     and re.search(r"^\s*product_placement_padding\s*$",
                                   open(os.path.join(REPO, "flow", name)).read(), re.M))
    return settings, files, callers


def shown(path):
    relative = os.path.relpath(path, REPO)
    return path if relative.startswith("..") else relative


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# DOCUMENT

def count(value):
    return f"{int(float(value)):,}"


def micron(value):
    return f"{float(value):,.1f}"


def wrap(text):
    return textwrap.wrap(text, width=79, break_long_words=False, break_on_hyphens=False)


# List-table cells start after "   * - ", so the first line is indented as
# much as the rest while it is wrapped.
def cell(text):
    return textwrap.fill(text, width=79, initial_indent=" " * 7, subsequent_indent=" " * 7,
                         break_long_words=False, break_on_hyphens=False)[7:]


def table(rows, heading=("item", "value")):
    lines = [".. list-table::", "   :header-rows: 1", "   :widths: 24 76", ""]
    for first, second in [heading] + rows:
        lines.append("   * - " + cell(first))
        lines.append("     - " + cell(second))
    return lines


def rule_rows(rule, text, fields, parts):
    rows = [("rule text", f"\"{text}\"")]
    if rule == "padding":
        rows += [
            ("method", "Every placed cell but fillers and decaps is entered in each row it covers. "
                       "Scan flops (SI and SE pins), clock gates (GCLK pin) and other cells with "
                       f"{fields['min_inputs']} or more signal inputs are picked by master. Any cell "
                       f"in the same row that overlaps the {fields['band_um']} um band "
                       f"({fields['sites']} site) beside a picked cell's west or east edge counts "
                       "against it."),
            ("objects checked", f"{count(fields['checked'])} cells of {count(fields['expected'])} picked: "
                                f"{count(fields['scan_flops'])} scan flops, {count(fields['clock_gates'])} "
                                f"clock gates and {count(fields['many_inputs'])} other cells with "
                                f"{fields['min_inputs']} or more inputs"),
            ("figure", f"{count(fields['figure'])} cells with a neighbour inside the band"),
            ("limit", f"{count(fields['limit'])} cells"),
        ]
        if int(fields["off_rows"]) > 0:
            rows.append(("note", f"{count(fields['off_rows'])} cells are off the rows, so the placement "
                                 "is not legalized"))
    elif rule == "trunk":
        low, high = fields["layers"].split("-")
        rows.append(("method", "The clock tree of every input port that reaches a register or SRAM "
                               "clock pin is traced through buffers, inverters and clock gates (CLK to "
                               "GCLK). The trunk is every net of the tree that drives no sink directly. "
                               "Its detailed wire length (the global-route guides where a net has no "
                               f"wire) is summed per layer, and the share on {low} to {high} is taken."))
        if fields["figure"] == "none":
            rows += [("objects checked", f"{count(fields['checked'])} trunk nets"),
                     ("figure", "not measured, no routed trunk")]
        else:
            ports = ", ".join(f"{count(nets)} of ``{port}``" for port, nets in
                              (item.split(":") for item in fields["ports"].split(",")))
            layers = ", ".join(f"{name} {micron(length)}" for name, length in
                               (item.split(":") for item in fields["per_layer_um"].split(",")))
            rows += [
                ("objects checked", f"{count(fields['checked'])} trunk nets ({ports}) with "
                                    f"{micron(fields['total_um'])} um of wire, "
                                    f"{count(fields['unrouted'])} unrouted and "
                                    f"{count(fields['guides'])} measured on guides"),
                ("length per layer", f"{layers} um"),
                ("figure", f"{fields['figure']}% of the trunk length on {low} to {high}"),
            ]
        rows.append(("limit", f"at least {float(fields['limit']):g}%"))
    else:
        layers = fields["layers"].split(",")
        first = parts[layers[0]]
        rows += [
            ("method", f"The reserved tracks are every {ordinal(int(fields['step']))} track of the "
                       f"{' and '.join(layers)} grids from the first. Every shape on those layers "
                       "(signal and clock wires with their vias, special wires with their vias, pins, "
                       "fill, obstructions other than the reservations, and macro pins and "
                       "obstructions) is measured to the outline of a minimum-width wire "
                       f"({first['width_um']} um) on the nearest reserved track and counts when it is "
                       f"closer than the layer spacing ({first['spacing_um']} um). A reservation is an "
                       "obstruction exactly one wire wide on a reserved track across the die."),
            ("objects checked", f"{count(fields['checked'])} shapes ("
                                + ", ".join(f"{count(parts[layer]['checked'])} on {layer}" for layer in layers)
                                + ") against "
                                + ", ".join(f"{count(parts[layer]['reserved'])} reserved {layer} tracks "
                                            f"({count(parts[layer]['held'])} held by reservations)"
                                            for layer in layers)),
            ("figure", f"{count(fields['figure'])} shapes closer than the spacing ("
                       + ", ".join(f"{count(parts[layer]['figure'])} on {layer}" for layer in layers) + ")"),
            ("limit", f"{count(fields['limit'])} shapes"),
        ]
    rows.append(("verdict", fields["verdict"]))
    return rows


def ordinal(value):
    return {2: "second", 3: "third", 4: "fourth", 5: "fifth"}.get(value, f"{value}th")


def document(run, database, digest, head, changed, texts, sections, settings, files, callers, stage_command):
    titles = {"padding": "Padding", "trunk": "Clock trunk share", "tracks": "Reserved tracks"}
    failing = [titles[rule].lower() for rule in RULES if sections[rule]["result"]["verdict"] == "FAIL"]
    if failing:
        outcome = (f"The layout meets {len(RULES) - len(failing)} of the {len(RULES)} rules and fails "
                   + " and ".join(f"the {name}" for name in failing) + ".")
    else:
        outcome = f"The layout meets all {len(RULES)} rules."
    title = "Cimbalom-MUD product-rule compliance"
    lines = [title, "=" * len(title), ""]
    lines += wrap(
        "``cimbalom_mud`` is the DMRS co-scheduled-user detector and channel estimator of one FR1 "
        "component carrier, a flat ASAP7 block with eleven kit SRAMs. This report checks the three "
        "product rules of *Cimbalom-MUD specification*, section Product rules, on the routed "
        f"database of run ``{run}`` and gives each rule's figure against its limit. {outcome}")
    lines += [""]
    lines += wrap(
        "The file is generated by ``flow/compliance_report.py`` (``make compliance-report``) from the "
        "output of ``flow/report_product_rules.tcl``, and is not edited by hand.")
    lines += ["", "Source", "------", ""]
    state = "clean" if not changed else f"{len(changed)} paths differ from it: " + ", ".join(
        f"``{path}``" for path in changed[:12]) + (", and others" if len(changed) > 12 else "")
    lines += table([
        ("run", f"``{run}``"),
        ("database", f"``{shown(database)}``"),
        ("database SHA-256", f"``{digest}``"),
        ("commit", f"``{head}``"),
        ("working tree", state),
        ("command", f"``{stage_command}``"),
    ])
    for rule in RULES:
        section = sections[rule]
        lines += ["", titles[rule], "-" * len(titles[rule]), ""]
        lines += table(rule_rows(rule, texts[rule], section["result"], section["parts"]))

    lines += ["", "Rule script", "-----------", ""]
    lines += wrap(
        "``flow/product_rules.py`` writes the run-time copy of the ASAP7 platform that every flow step "
        "reads. The copy links every kit file but the ones below. The script only tightens the kit, "
        "so it stops when the top routing layer would rise above the kit's, when the kit's lowest "
        "clock layer is already above M5, or when the kit already pads cells or obstructs tracks. "
        "The padding is set from the copy's rules by ``product_placement_padding`` before each "
        "legalization, in " + ", ".join(f"``{caller}``" for caller in callers[:-1])
        + f" and ``{callers[-1]}``.")
    lines += [""]
    rows = []
    for name, stock_value, value in settings:
        rows.append((f"``{name}`` in ``config.mk``", f"``{stock_value}``" if stock_value else "not set",
                     f"``{value}``"))
    for relative, kind, content in files:
        if kind == "changed":
            added = " and ".join(f"``{line}``" for line in content)
            if "product_reserve_tracks" in content:
                added += " (an obstruction one wire wide on every reserved track)"
            rows.append((f"``{relative}``", "kit file", f"kit file, then {added}"))
        else:
            values = ", ".join(f"``{name}`` {value.strip('{}')}" for name, value in content)
            rows.append((f"``{relative}``", "absent", f"added, with {values}"))
    lines += [".. list-table::", "   :header-rows: 1", "   :widths: 30 20 50", ""]
    for row in [("setting or file", "kit", "copy")] + rows:
        lines.append("   * - " + cell(row[0]))
        lines.append("     - " + cell(row[1]))
        lines.append("     - " + cell(row[2]))
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write the product-rule compliance report.")
    parser.add_argument("--db", required=True, help="routed database the report is made from")
    parser.add_argument("--run", default=os.environ.get("RUN_NAME", ""), help="run name, such as route-10")
    parser.add_argument("--out", default=os.path.join(REPO, "doc", "compliance.rst"))
    parser.add_argument("--log", help="where the tool output is kept")
    parser.add_argument("--from-log", help="read this tool output instead of running the tool")
    parser.add_argument("--tool", default=OPENROAD, help="command that runs the report script")
    parser.add_argument("--stock", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                        "platforms", "asap7"))
    parser.add_argument("--command", default="", help="command to name in the report")
    args = parser.parse_args()

    try:
        if not args.run:
            raise ReportError("no run name (RUN_NAME)")
        database = os.path.abspath(args.db)
        if not os.path.isfile(database):
            raise ReportError(f"no database at {database}")
        texts = specification_rules()
        head, changed = commit_state(args.out)
        settings, files, callers = rule_script_changes(args.stock)

        if args.from_log:
            log = args.from_log
            status = None
        else:
            log = args.log or os.path.join(REPO, "build", "compliance", f"{args.run}.log")
            os.makedirs(os.path.dirname(os.path.abspath(log)), exist_ok=True)
            print(f"compliance_report: running report_product_rules.tcl on {database}, output in {log}")
            status = run_tool(args.tool, database, log)
        header, sections, summary = parse_output(open(log, errors="replace").read())
        if os.path.abspath(header) != database:
            raise ReportError(f"the output is for {header}, not {database}")
        if status is not None and status != {"PASS": 0, "FAIL": 1}[summary[0]]:
            reason = f"was killed by signal {-status}" if status < 0 else f"exited with status {status}"
            raise ReportError(f"the tool {reason} after a {summary[0]} closing line")
        check_rules(sections, summary)
        text = document(args.run, database, sha256(database), head, changed, texts, sections,
                        settings, files, callers, args.command or f"make compliance-report RUN_NAME={args.run}")
    except (ReportError, OSError) as error:
        print(f"compliance_report: FAIL, no report written: {error}", file=sys.stderr)
        return 2

    # Written aside and moved, so a failed run leaves no partial report.
    scratch = args.out + ".partial"
    with open(scratch, "w") as out:
        out.write(text)
    os.replace(scratch, args.out)
    failing = [rule for rule in RULES if sections[rule]["result"]["verdict"] == "FAIL"]
    if failing:
        print(f"compliance_report: {args.out} written, FAIL on {', '.join(failing)}")
        return 1
    print(f"compliance_report: {args.out} written, every rule passes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
