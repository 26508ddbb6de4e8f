"""Streams a routed DEF to GDS in KLayout, with the layouts of the cells that it places."""

import os
import re
import sys

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")

# The SRAM layouts hold a few empty bit-cell placeholders, and the pad library a few empty cells,
# which are expected.
placeholder = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")


def stream(top, def_file, gds_file, lefs, layouts, replacements=()):
    # The LEF files are named in full, because the technology file's own list counts from the DEF's
    # folder and loses the vias, with a warning only, when the DEF lies elsewhere.
    technology = db.Technology()
    technology.load(os.path.join(platform, "sg13g2.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.lef_files = lefs

    layout = db.Layout()
    layout.read(def_file, options)
    top_index = layout.cell(top).cell_index()

    # abstracts out, layouts in
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()
    for file in layouts:
        layout.read(file)

    # A hardened block's GDS holds its own copies of the kit's cells, which replace ours unchanged,
    # and its layout replaces the empty abstract.
    replace_options = db.LoadLayoutOptions()
    replace_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for file in replacements:
        layout.read(file, replace_options)

    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(top).copy_tree(layout.cell(top))

    errors = 0
    for cell in result.each_cell():
        if cell.is_empty() and not placeholder.match(cell.name):
            print(f"stream: cell {cell.name} has no layout")
            errors += 1
        if cell.name != top and cell.parent_cells() == 0:
            print(f"stream: cell {cell.name} is not placed in {top}")
            errors += 1
    if errors:
        sys.exit(1)

    result.write(gds_file)
    print(f"stream: wrote {gds_file}, {sum(1 for _ in result.each_cell())} cells")
