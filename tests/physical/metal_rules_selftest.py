"""Self-test of flow/metal_rules.py on small drawn layouts.

    $PYTHON_EXE tests/physical/metal_rules_selftest.py [WORK_DIR]

A clean layout must pass every rule, and each bad layout must fail exactly
the rule it breaks, with the others passing. An unreadable file and a layout
without a checked layer must fail. Prints PASS or FAIL per case and exits 1
on any miss.
"""

import os
import subprocess
import sys

import klayout.db as db

HERE = os.path.dirname(os.path.abspath(__file__))
CHECK = os.path.join(HERE, "..", "..", "flow", "metal_rules.py")
DBU = 0.00025  # um, as the flow's GDS
LAYERS = {"M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70}
ITEMS = ["M2.S", "M3.S", "M4.W.3", "M5.W.3", "M6.W.3", "M7.W.3"]


def nm(value):
    return round(value / 1000 / DBU)


def box(cell, layout, layer, x0, y0, x1, y1, datatype=0):
    """A box in nm."""
    cell.shapes(layout.layer(LAYERS[layer], datatype)).insert(db.Box(nm(x0), nm(y0), nm(x1), nm(y1)))


def clean(cell, layout, skip=()):
    """One legal drawing on each layer, far from the cases' shapes at x < 10 um."""
    base = 20000
    if "M2" not in skip:
        # two long wires at 18 nm, a line end 31 nm from another, a line end 25 nm from a side
        box(cell, layout, "M2", base, 0, base + 2000, 18)
        box(cell, layout, "M2", base, 36, base + 2000, 54)
        box(cell, layout, "M2", base, 200, base + 500, 218)
        box(cell, layout, "M2", base + 531, 200, base + 1000, 218)
        box(cell, layout, "M2", base, 400, base + 500, 418)
        box(cell, layout, "M2", base + 525, 300, base + 600, 600)
    if "M3" not in skip:
        box(cell, layout, "M3", base + 3000, 0, base + 3018, 2000)
        box(cell, layout, "M3", base + 3036, 0, base + 3054, 2000)
    if "M4" not in skip:
        # a north pin of 11 x 24 nm with a wire joining it on a track: parts of 72 and 168 nm
        box(cell, layout, "M4", base + 5000, 2000 - 264, base + 5048, 2000)
        box(cell, layout, "M4", base + 4000, 2000 - 192, base + 5024, 2000 - 168)
    if "M5" not in skip:
        box(cell, layout, "M5", base + 6000, 0, base + 6024, 2000)
        box(cell, layout, "M5", base + 6000, 2000, base + 6072, 2500)
    if "M6" not in skip:
        box(cell, layout, "M6", base, 3000, base + 2000, 3032)
    if "M7" not in skip:
        box(cell, layout, "M7", base + 7000, 0, base + 7032, 2000)


def m4_even_pin(cell, layout):
    box(cell, layout, "M4", 0, 0, 48, 288)


def m4_even_pin_shape(cell, layout):
    # a pin streamed as a pin shape (datatype 251) is metal too
    box(cell, layout, "M4", 0, 0, 48, 288, datatype=251)


def m4_even_join(cell, layout):
    # a south pin of 9 x 24 nm with a wire joining on the second track: 48 nm below it
    box(cell, layout, "M4", 1000, 0, 1048, 216)
    box(cell, layout, "M4", 0, 48, 1024, 72)


def m5_double(cell, layout):
    box(cell, layout, "M5", 0, 0, 48, 1000)


def m6_double(cell, layout):
    box(cell, layout, "M6", 0, 0, 1000, 64)


def m7_double(cell, layout):
    box(cell, layout, "M7", 0, 0, 128, 1000)


def m2_end_to_side(cell, layout):
    box(cell, layout, "M2", 0, 100, 500, 118)
    box(cell, layout, "M2", 520, 0, 600, 400)


def m2_end_to_end(cell, layout):
    box(cell, layout, "M2", 0, 0, 500, 18)
    box(cell, layout, "M2", 528, 0, 1000, 18)


def m3_side_to_side(cell, layout):
    box(cell, layout, "M3", 0, 0, 18, 1000)
    box(cell, layout, "M3", 35, 0, 53, 1000)


def m3_end_to_side(cell, layout):
    box(cell, layout, "M3", 100, 0, 118, 500)
    box(cell, layout, "M3", 0, 524, 400, 600)


def kit_cell(layout, name):
    """A cell named as the kit's, with two M2 pieces 8 nm apart end to end."""
    cell = layout.create_cell(name)
    box(cell, layout, "M2", 0, 0, 300, 18)
    box(cell, layout, "M2", 308, 0, 600, 18)
    return cell


def kit_gap(cell, layout):
    # Gaps inside a kit cell are counted, not judged.
    kit = kit_cell(layout, "TESTx1_ASAP7_75t_R")
    cell.insert(db.CellInstArray(kit.cell_index(), db.Trans(db.Point(nm(0), nm(1000)))))


def kit_wire_gap(cell, layout):
    # A wire of the block's own 20 nm from a kit cell's line end is judged.
    kit_gap(cell, layout)
    box(cell, layout, "M2", 620, 900, 700, 1200)


def macro_pad(cell, layout):
    # A 96 nm M4 pad inside an SRAM's outline is counted, not judged.
    sram = layout.create_cell("fakeram_test")
    sram.shapes(layout.layer(235, 0)).insert(db.Box(0, 0, nm(2000), nm(2000)))
    cell.insert(db.CellInstArray(sram.cell_index(), db.Trans(db.Point(0, 0))))
    box(cell, layout, "M4", 500, 500, 716, 596)


def macro_pad_outside(cell, layout):
    macro_pad(cell, layout)
    box(cell, layout, "M4", 2500, 500, 2716, 596)


CASES = [
    # name, drawing, items that must fail
    ("clean", None, []),
    ("m4_even_pin", m4_even_pin, ["M4.W.3"]),
    ("m4_even_pin_shape", m4_even_pin_shape, ["M4.W.3"]),
    ("m4_even_join", m4_even_join, ["M4.W.3"]),
    ("m5_double", m5_double, ["M5.W.3"]),
    ("m6_double", m6_double, ["M6.W.3"]),
    ("m7_double", m7_double, ["M7.W.3"]),
    ("m2_end_to_side", m2_end_to_side, ["M2.S"]),
    ("m2_end_to_end", m2_end_to_end, ["M2.S"]),
    ("m3_side_to_side", m3_side_to_side, ["M3.S"]),
    ("m3_end_to_side", m3_end_to_side, ["M3.S"]),
    ("kit_gap", kit_gap, []),
    ("kit_wire_gap", kit_wire_gap, ["M2.S"]),
    ("macro_pad", macro_pad, []),
    ("macro_pad_outside", macro_pad_outside, ["M4.W.3"]),
]


def write(path, drawing, skip=()):
    layout = db.Layout()
    layout.dbu = DBU
    top = layout.create_cell("cimbalom_mud")
    clean(top, layout, skip)
    if drawing:
        drawing(top, layout)
    layout.write(path)


def run(path, lef):
    result = subprocess.run([sys.executable, CHECK, path, "--macro-lef", lef], capture_output=True, text=True,
                            timeout=300)
    return result.returncode, result.stdout + result.stderr


def verdicts(output):
    found = {}
    for line in output.splitlines():
        for state in ("PASS", "FAIL"):
            if line.startswith(state + " "):
                found[line.split()[1].rstrip(":")] = state
    return found


def main(argv):
    work = argv[0] if argv else os.path.join(HERE, "..", "..", "build", "metal-rules-selftest")
    os.makedirs(work, exist_ok=True)
    missed = 0
    lef = os.path.join(work, "fakeram_test.lef")
    with open(lef, "w") as stream:
        stream.write("MACRO fakeram_test\n  CLASS BLOCK ;\n  SIZE 2.000 BY 2.000 ;\nEND fakeram_test\n")
    for name, drawing, failing in CASES:
        path = os.path.join(work, f"{name}.gds")
        write(path, drawing)
        code, output = run(path, lef)
        open(os.path.join(work, f"{name}.log"), "w").write(output)
        found = verdicts(output)
        expected = {item: "FAIL" if item in failing else "PASS" for item in ITEMS}
        good = found == expected and code == (1 if failing else 0)
        if not good:
            missed += 1
        wrong = {item: found.get(item, "none") for item in ITEMS if found.get(item) != expected[item]}
        print(f"{'PASS' if good else 'FAIL'} case {name}: exit {code}, "
              f"{'failing ' + ', '.join(failing) if failing else 'no rule failing'}"
              + (f"; wrong: {wrong}" if wrong else ""))
    # An SRAM without a LEF size, a layout without M3 and an unreadable file must fail.
    path = os.path.join(work, "macro_no_lef.gds")
    write(path, macro_pad)
    code, output = run(path, os.path.join(work, "clean.log"))
    good = code == 1 and "has no LEF size" in output
    missed += not good
    print(f"{'PASS' if good else 'FAIL'} case macro_no_lef: exit {code}")
    path = os.path.join(work, "no_m3.gds")
    write(path, None, skip=("M3",))
    code, output = run(path, lef)
    good = code == 1 and "FAIL M3.S: no M3 shapes" in output
    missed += not good
    print(f"{'PASS' if good else 'FAIL'} case no_m3: exit {code}")
    path = os.path.join(work, "missing.gds")
    if os.path.exists(path):
        os.remove(path)
    code, output = run(path, lef)
    good = code == 1 and "FAIL read:" in output
    missed += not good
    print(f"{'PASS' if good else 'FAIL'} case missing_file: exit {code}")
    total = len(CASES) + 3
    print(f"metal_rules selftest: {total - missed} of {total} cases as expected")
    print("FAIL selftest" if missed else "PASS selftest")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
