"""TopMetal2 wide-line spacing (the kit's TM2.bR) on a GDS.

Where a TopMetal2 line is wider than 5 um, every other TopMetal2 edge that runs beside it for more
than 50 um must keep 5 um away. The kit runs this rule only among its recommended rules, and its
separation of all TopMetal2 against the wide parts misses two wide lines side by side and notches
inside one merged shape. We take the wide parts as the kit does (an opening by half the width, IND
left out) and check them against each other, notches included, and against the narrow rest.
"""

import argparse
import os
import re
import sys

import klayout.db as kdb

WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0
LISTED = 200


def kit_layer(properties, name):
    with open(properties, encoding="utf-8") as handle:
        match = re.search(r"<name>" + re.escape(name) + r"</name>\s*<source>(\d+)/(\d+)", handle.read())
    return (int(match.group(1)), int(match.group(2))) if match else None


def region(layout, cell, layer):
    index = layout.find_layer(*layer)
    if index is None:
        return kdb.Region()
    result = kdb.Region(cell.begin_shapes_rec(index))
    result.merge()
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell, if the file has more than one")
    parser.add_argument("--expect", choices=["present", "absent"], required=True,
                        help="whether this level draws TopMetal2 at all")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    lines = []

    def note(line):
        print(line)
        lines.append(line)

    def finish(verdict):
        note(f"TM2 SPACING {verdict}")
        os.makedirs(os.path.dirname(os.path.abspath(options.report)), exist_ok=True)
        with open(options.report, "w", encoding="utf-8") as handle:
            handle.write("\n".join(lines) + "\n")
        sys.exit(0 if verdict == "PASS" else 1)

    # layers from the kit's layer table
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        note("PDK_ROOT is not set")
        finish("FAIL")
    properties = os.path.join(pdk_root, "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    if not os.path.isfile(properties):
        note(f"{properties} is missing")
        finish("FAIL")
    topmetal2 = kit_layer(properties, "TopMetal2.drawing")
    inductor = kit_layer(properties, "IND.drawing")
    if topmetal2 is None or inductor is None:
        note(f"TopMetal2.drawing or IND.drawing is missing from {properties}")
        finish("FAIL")

    # layout
    if not os.path.isfile(options.gds):
        note(f"{options.gds} is missing")
        finish("FAIL")
    layout = kdb.Layout()
    layout.read(options.gds)
    if options.top:
        cell = layout.cell(options.top)
        if cell is None:
            note(f"no cell {options.top} in {options.gds}")
            finish("FAIL")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            note(f"{options.gds} has {len(tops)} top cells, name one with --top")
            finish("FAIL")
        cell = tops[0]
    dbu = layout.dbu
    note(f"TopMetal2 ({topmetal2[0]}/{topmetal2[1]}) in {cell.name} of {options.gds}")

    metal = region(layout, cell, topmetal2)
    if metal.is_empty():
        if options.expect == "absent":
            note(f"no TopMetal2 in {cell.name}, as expected for this level: nothing to judge")
            finish("PASS")
        note(f"no TopMetal2 in {cell.name}, where this level must have its supply grid")
        finish("FAIL")

    # wide parts and their neighbours
    half = round(WIDE_UM / 2 / dbu)
    space = round(SPACE_UM / dbu)
    run = round((RUN_UM + 0.001) / dbu)
    wide = (metal - region(layout, cell, inductor)).sized(-half).sized(half)
    narrow = metal - wide
    note(f"{metal.count()} TopMetal2 shapes, {wide.count()} wider than {WIDE_UM:g} um")
    if options.expect == "absent":
        note("TopMetal2 found in a level that must not draw it")

    violations = list(wide.space_check(space, False, kdb.Region.Euclidian, None, run, None).each())
    violations += list(narrow.separation_check(wide, space, False, kdb.Region.Euclidian, None, run, None).each())
    for number, pair in enumerate(violations[:LISTED]):
        box = pair.bbox()
        beside = min(pair.first.length(), pair.second.length()) * dbu
        note(f"violation {number + 1}: ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to "
             f"({box.right * dbu:.3f}, {box.top * dbu:.3f}), spacing {pair.distance() * dbu:.3f} um "
             f"over {beside:.3f} um")
    if len(violations) > LISTED:
        note(f"{len(violations) - LISTED} more violations not listed")
    note(f"{len(violations)} violations of {SPACE_UM:g} um spacing beside lines wider than "
         f"{WIDE_UM:g} um over more than {RUN_UM:g} um")
    finish("PASS" if not violations and options.expect == "present" else "FAIL")


if __name__ == "__main__":
    main()
