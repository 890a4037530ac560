"""Open items of the project's own sign-off checks.

A failed own check is open, not failed, when every item that its log prints
as 'FAIL ITEM: ...' has a row in signoff/pending whose key is
own:CHECK:ITEM (ITEM with its spaces as underscores; * matches any text in
CHECK and ITEM). A failed check whose log names no failing item, or names one
without a row, fails. A row that matches no failing item of a check that ran
is stale and fails too, as the sign-off command does with its own rows.

    python3 tests/open_items.py verdict CHECK LOG [--pending FILE]
        prints OPEN or FAIL with the items, for a check that failed
    python3 tests/open_items.py stale CHECK=LOG ... [--pending FILE]
        lists the rows that no failing item of these checks matches
"""

import argparse
import fnmatch
import re
import sys

# Lines that count a check's failures rather than name one
SUMMARY = re.compile(r"^(report_\w+|selftest|views|scan)$")
ITEM = re.compile(r"^FAIL ([^:]+):")


def own_rows(path):
    rows = {}
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            key, _, reason = text.partition(" ")
            if key.startswith("own:"):
                if key.count(":") != 2:
                    raise ValueError(f"{path}: key {key} is not own:CHECK:ITEM")
                rows[key] = reason.strip()
    return rows


def failing_items(log_path):
    items = []
    with open(log_path, errors="replace") as stream:
        for line in stream:
            match = ITEM.match(line.strip())
            if match:
                name = match.group(1).strip().replace(" ", "_")
                if not SUMMARY.match(name) and name not in items:
                    items.append(name)
    return items


def matching_row(rows, check, item):
    for key in rows:
        _, row_check, row_item = key.split(":")
        if fnmatch.fnmatchcase(check, row_check) and fnmatch.fnmatchcase(item, row_item):
            return key
    return None


def verdict(check, log_path, rows):
    items = failing_items(log_path)
    if not items:
        return "FAIL", [f"{check}: the log names no failing item"]
    lines = []
    state = "OPEN"
    for item in items:
        key = matching_row(rows, check, item)
        if key is None:
            state = "FAIL"
            lines.append(f"{check}:{item}: no row in the pending list")
        else:
            lines.append(f"{check}:{item}: pending ({key})")
    return state, lines


def stale(checks, rows):
    used = set()
    for check, log_path in checks:
        for item in failing_items(log_path):
            key = matching_row(rows, check, item)
            if key is not None:
                used.add(key)
    return [key for key in rows if key not in used]


def main(argv):
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["verdict", "stale"])
    parser.add_argument("args", nargs="+")
    parser.add_argument("--pending", default="signoff/pending")
    options = parser.parse_args(argv)
    rows = own_rows(options.pending)
    if options.mode == "verdict":
        if len(options.args) != 2:
            parser.error("verdict takes CHECK LOG")
        state, lines = verdict(options.args[0], options.args[1], rows)
        for line in lines:
            print(f"  {line}")
        print(state)
        return 0 if state == "OPEN" else 1
    checks = []
    for pair in options.args:
        check, _, log_path = pair.partition("=")
        if not log_path:
            parser.error(f"{pair} is not CHECK=LOG")
        checks.append((check, log_path))
    unused = stale(checks, rows)
    for key in unused:
        print(f"  stale row: {key} matches no failing item")
    print("FAIL" if unused else "PASS")
    return 1 if unused else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
