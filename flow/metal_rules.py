"""Full-die check of metal rules that the sign-off deck leaves out or reads in windows.

    $PYTHON_EXE flow/metal_rules.py GDS [--top NAME] [--layers M2,M3,...] [--max-places N]

The rules are the kit's design rule manual's (ASAP7 PDK Design Rule
Manual, M2-M3 and M4-M7 design rules), measured over the whole die:

* Cross width (M4.W.3, M5.W.3, M6.W.3, M7.W.3): the width of a metal across
  its routing direction may not be an even integer multiple of the layer's
  minimum width (24 nm on M4 and M5, 32 nm on M6 and M7). It is measured two
  ways on each merged polygon: every outline edge that runs across the
  routing direction and faces another such edge across the inside nearer
  than the maximum width (the sides of a narrow part, as a pin's sides
  between the wires that join it), and every section of the polygon across
  its routing direction (the polygon cut at each of its corners). Lengths
  above the layer's maximum width (480 nm, 640 nm) are left to the
  maximum-width rule. Shapes inside an SRAM's outline are counted apart and
  not judged: the SRAMs' own M4 supply pins are 96 nm tall in their
  abstracts, their GDS is empty, and the grid's vias on those pins match
  them.
* Spacing by edge length (M2.S.1 to M2.S.5, M3.S.1 to M3.S.5): the gap
  between two facing edges (projection) depends on both edges' whole
  lengths: 18 nm when both are over 36 nm, 25 nm when one is over 36 nm and
  the other not, 27 nm when both are 24 to 36 nm, 31 nm when both are under
  24 nm. The manual gives no row for one edge under 24 nm and the other 24 to
  36 nm; it is held to 27 nm. Each gap under 31 nm with an edge of 36 nm or
  less, and each under 18 nm, is measured and sorted into these classes.
  Gaps whose two edges both lie on the kit's standard cells' own metal are
  counted apart and not judged (the kit's cell layouts and their
  abutment); every gap with an edge of the block's own drawing (wires, vias,
  pins and grid) is judged.

Each layer is read with its pin shapes (datatype 251 in the flow's GDS),
since a pin is metal.

Each rule prints PASS or FAIL with its figures and the first places (um).
The exit status is 1 when any rule fails or cannot be measured: an
unreadable GDS, a missing top cell, or a checked layer with no shapes.
"""

import argparse
import sys

import klayout.db as db

# GDS layer, routing direction, minimum and maximum width (nm)
WIDTH_LAYERS = {
    "M4": (40, "horizontal", 24, 480),
    "M5": (50, "vertical", 24, 480),
    "M6": (60, "horizontal", 32, 640),
    "M7": (70, "vertical", 32, 640),
}
SPACING_LAYERS = {"M2": 20, "M3": 30}
# Each layer's drawing and its pin shapes (the flow streams pins apart, as
# datatype 251); both are metal.
DATATYPES = (0, 251)
LONG_EDGE = 36  # nm: over this an edge is long
SHORT_EDGE = 24  # nm: under this an edge is short
CLASSES = (  # name, rule, required gap in nm
    ("long-long", "S.1", 18),
    ("long-short", "S.2", 25),
    ("medium-medium", "S.3", 27),
    ("short-medium", "S.3", 27),
    ("short-short", "S.4-5", 31),
)
REQUIRED = {name: gap for name, _, gap in CLASSES}
WIDEST_GAP = max(REQUIRED.values())
KIT_CELLS = "*_ASAP7_75t_*"
MACROS = "fakeram*"


def lef_sizes(paths):
    """{macro: (width, height)} in um from LEF files."""
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


def place(box, dbu):
    return f"({box.center().x * dbu:.3f}, {box.center().y * dbu:.3f})"


def to_dbu(value_nm, dbu):
    return round(value_nm / 1000 / dbu)


class Die:
    def __init__(self, layout, top, sizes):
        self.layout = layout
        self.top = top
        self.dbu = layout.dbu
        macros = db.Region()
        for inst in top.each_inst():
            name = inst.cell.name
            if name in sizes:
                width, height = sizes[name]
                outline = db.Box(0, 0, to_dbu(width * 1000, self.dbu), to_dbu(height * 1000, self.dbu))
                macros.insert(outline.transformed(inst.cplx_trans))
            elif name.startswith("fakeram"):
                raise ValueError(f"the SRAM {name} has no LEF size (--macro-lef)")
        self.macros = macros.merged()

    def region(self, number, cells=None, exclude=None):
        """Drawn metal and pin shapes of a layer, as one region."""
        region = db.Region()
        for datatype in DATATYPES:
            index = self.layout.find_layer(number, datatype)
            if index is None:
                continue
            shapes = self.top.begin_shapes_rec(index)
            if cells:
                shapes.unselect_all_cells()
                shapes.select_cells(cells)
            if exclude:
                shapes.unselect_cells(exclude)
            region += db.Region(shapes)
        return region


def cross_width(region, direction, unit, largest):
    """Outline edges and sections across the routing direction that are even multiples."""
    even = [unit * k for k in range(2, largest // unit + 1, 2)]
    across_angle = 90 if direction == "horizontal" else 0
    misses = []
    # Sides of narrow parts: edges across the routing direction in width pairs
    pairs = region.width_check(largest + 1, True, db.Region.Projection).with_angle(across_angle, False)
    sides = pairs.edges().with_angle(across_angle, False)
    seen = set()
    for length in even:
        for edge in sides.with_length(length, False).each():
            key = (min(edge.p1.x, edge.p2.x), min(edge.p1.y, edge.p2.y), max(edge.p1.x, edge.p2.x),
                   max(edge.p1.y, edge.p2.y))
            if key not in seen:
                seen.add(key)
                misses.append(("edge", length, edge.bbox()))
    # Sections: a horizontal layer is transposed, so that its vertical
    # sections become the widths of horizontal trapezoids.
    transpose = db.Trans(db.Trans.M45)
    work = region.merged().transformed(transpose) if direction == "horizontal" else region.merged()
    pieces = work.decompose_trapezoids_to_region(0)
    pieces.merged_semantics = False
    for length in even:
        for polygon in pieces.with_bbox_width(length, False).each():
            box = polygon.bbox()
            misses.append(("section", length, box.transformed(transpose) if direction == "horizontal" else box))
    return misses


def key(edge):
    """An edge without its direction."""
    return tuple(sorted(((edge.p1.x, edge.p1.y), (edge.p2.x, edge.p2.y))))


def kind(length, long_edge, short_edge):
    return "long" if length > long_edge else ("medium" if length >= short_edge else "short")


def classify(pair, long_edge, short_edge):
    kinds = sorted(kind(edge.length(), long_edge, short_edge) for edge in (pair.first, pair.second))
    if kinds == ["long", "long"]:
        return "long-long"
    if "long" in kinds:
        return "long-short"
    if kinds == ["medium", "medium"]:
        return "medium-medium"
    if kinds == ["short", "short"]:
        return "short-short"
    return "short-medium"


def spacing_by_length(region, kit_edges, dbu):
    """Facing gaps that a rule could break, sorted by the two edges' whole lengths."""
    long_edge = to_dbu(LONG_EDGE, dbu)
    short_edge = to_dbu(SHORT_EDGE, dbu)
    pairs = region.space_check(to_dbu(WIDEST_GAP, dbu), True, db.Region.Projection)
    # Pairs with an edge of 36 nm or less, and pairs of long edges under 18 nm
    with_short = pairs.with_length(0, long_edge + 1, False)
    long_close = pairs.with_length_both(long_edge + 1, None, False) \
        .with_distance(0, to_dbu(REQUIRED["long-long"], dbu), False)
    measured = {name: [] for name, _, _ in CLASSES}
    kit = {name: [] for name, _, _ in CLASSES}
    for source in (with_short, long_close):
        for pair in source.each():
            name = classify(pair, long_edge, short_edge)
            own = any(key(edge) not in kit_edges for edge in (pair.first, pair.second))
            (measured if own else kit)[name].append((pair.distance(), pair.bbox()))
    return measured, kit


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("gds")
    parser.add_argument("--top", default="cimbalom_mud")
    parser.add_argument("--layers", default=",".join(list(SPACING_LAYERS) + list(WIDTH_LAYERS)))
    parser.add_argument("--max-places", type=int, default=8)
    parser.add_argument("--macro-lef", nargs="*", default=[],
                        help="LEF files that give the SRAMs' outlines (their GDS cells are empty)")
    options = parser.parse_args(argv)

    failed = 0
    layout = db.Layout()
    try:
        layout.read(options.gds)
    except Exception as error:  # noqa: BLE001 - any reader error is a failed check
        print(f"FAIL read: cannot read {options.gds}: {error}")
        return 1
    top = layout.cell(options.top)
    if top is None:
        print(f"FAIL read: {options.gds} has no cell {options.top}")
        return 1
    try:
        die = Die(layout, top, lef_sizes(options.macro_lef))
    except (OSError, ValueError) as error:
        print(f"FAIL read: {error}")
        return 1
    dbu = die.dbu
    print(f"metal_rules: {options.gds}, top {options.top}, database unit {dbu * 1000:g} nm, "
          f"die {top.dbbox().width():.3f} x {top.dbbox().height():.3f} um, whole die, "
          f"{die.macros.count()} SRAM outlines")

    wanted = [name.strip() for name in options.layers.split(",") if name.strip()]
    unknown = [name for name in wanted if name not in WIDTH_LAYERS and name not in SPACING_LAYERS]
    if unknown:
        print(f"FAIL layers: no rule here for {', '.join(unknown)}")
        return 1

    def nm(value):
        return value * dbu * 1000

    for name in wanted:
        if name not in SPACING_LAYERS:
            continue
        item = f"{name}.S"
        region = die.region(SPACING_LAYERS[name])
        if region.is_empty():
            print(f"FAIL {item}: no {name} shapes (layer {SPACING_LAYERS[name]}/0 or /251) to measure")
            failed += 1
            continue
        kit_edges = {key(edge) for edge in die.region(SPACING_LAYERS[name], cells=KIT_CELLS).merged().edges().each()}
        measured, kit = spacing_by_length(region, kit_edges, dbu)
        misses = []
        lines = []
        for kind_name, rule, gap in CLASSES:
            found = measured[kind_name]
            short = [each for each in found if nm(each[0]) < gap - 1e-6]
            smallest = min((each[0] for each in found), default=None)
            text = "none measured" if smallest is None else f"smallest {nm(smallest):.1f} nm"
            kit_short = [each for each in kit[kind_name] if nm(each[0]) < gap - 1e-6]
            kit_small = min((each[0] for each in kit_short), default=None)
            lines.append(f"  {name}.{rule} {kind_name}: {len(found)} gaps measured, {text}, {len(short)} under {gap} nm; "
                         f"between kit cells' own metal {len(kit_short)} under {gap} nm"
                         + (f" (smallest {nm(kit_small):.1f} nm, not judged)" if kit_short else ""))
            misses += [(kind_name, rule, gap, each) for each in short]
        if misses:
            failed += 1
            print(f"FAIL {item}: {len(misses)} gaps under their edge-length spacing")
        else:
            print(f"PASS {item}: every measured gap meets its edge-length spacing")
        for line in lines:
            print(line)
        for kind_name, rule, gap, (distance, box) in sorted(misses, key=lambda each: each[3][0])[:options.max_places]:
            print(f"    {name}.{rule} {kind_name}: {nm(distance):.1f} nm < {gap} nm at {place(box, dbu)}")

    for name in wanted:
        if name not in WIDTH_LAYERS:
            continue
        number, direction, unit_nm, largest_nm = WIDTH_LAYERS[name]
        item = f"{name}.W.3"
        region = die.region(number)
        if region.is_empty():
            print(f"FAIL {item}: no {name} shapes (layer {number}/0 or /251) to measure")
            failed += 1
            continue
        unit = to_dbu(unit_nm, dbu)
        largest = to_dbu(largest_nm, dbu)
        inside = region.merged().inside(die.macros) if not die.macros.is_empty() else db.Region()
        judged = region.merged() - inside if not inside.is_empty() else region
        misses = cross_width(judged, direction, unit, largest)
        apart = len(cross_width(inside, direction, unit, largest)) if not inside.is_empty() else 0
        edges = sum(1 for kind_name, _, _ in misses if kind_name == "edge")
        sections = len(misses) - edges
        across = "vertical" if direction == "horizontal" else "horizontal"
        note = f"; {inside.count()} polygons inside SRAM outlines not judged ({apart} even widths there)"
        if misses:
            failed += 1
            print(f"FAIL {item}: {edges} {across} edges and {sections} sections of {name} are even multiples "
                  f"of {unit_nm} nm{note}")
            for kind_name, length, box in misses[:options.max_places]:
                print(f"    {name}.W.3 {kind_name} {nm(length):.0f} nm at {place(box, dbu)}")
        else:
            print(f"PASS {item}: no {across} width of {name} up to {largest_nm} nm is an even multiple of "
                  f"{unit_nm} nm ({judged.count()} polygons){note}")

    print(f"metal_rules: {'FAIL' if failed else 'PASS'}, {failed} rules failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
