"""Reads the hand-off GDS back in KLayout: its top cell, the seal ring and the fill."""

import os
import sys
import xml.etree.ElementTree as tree

import klayout.db as db

gds_file, top_name, die_width, die_height = sys.argv[1:]
die = db.DBox(0.0, 0.0, float(die_width), float(die_height)) if die_width != "-" else None


def report(kind, text):
    print(f"check: {kind} {text}", flush=True)


# kit layer names
# The layer properties of the kit's KLayout technology name every layer and purpose with its
# GDS number and datatype.
properties = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
layers = {}
for entry in tree.parse(properties).getroot().iter("properties"):
    name = entry.findtext("name")
    source = entry.findtext("source")
    if name and source and "/" in source:
        number, datatype = source.split("@")[0].split("/")
        layers[name] = (int(number), int(datatype))
seal_layer = "EdgeSeal.drawing"
fill_layers = [f"{name}.filler" for name in ("Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5",
                                              "TopMetal1", "TopMetal2")]
for name in [seal_layer] + fill_layers:
    if name not in layers:
        report("miss", f"layer {name} is not in the kit's layer properties")
        sys.exit(0)

layout = db.Layout()
layout.read(gds_file)
report("read", f"{os.path.basename(gds_file)} in KLayout")

# top cell
tops = [cell.name for cell in layout.top_cells()]
if tops != [top_name]:
    report("miss", f"top cells are {', '.join(tops) or 'none'}, not {top_name} alone")
    sys.exit(0)
top = layout.cell(top_name)
box = top.dbbox()
report("read", f"top cell {top_name}, {box.width():.3f} by {box.height():.3f} um, {layout.cells()} cells")

# placements of every cell under the top, arrays counted in full
placements = {top.cell_index(): 1}
for index in layout.each_cell_top_down():
    count = placements.get(index, 0)
    if not count:
        continue
    for instance in layout.cell(index).each_inst():
        placements[instance.cell_index] = placements.get(instance.cell_index, 0) + count * instance.size()

# A cell placed in the top or in a partition that holds nothing stands for a layout that was not
# found when the GDS was streamed. Deeper cells are the kit's own, some of which are empty.
group = layout.cell("tia_group")
parents = [top] + ([group] if group is not None else [])
children = {child for parent in parents for child in parent.each_child_cell()}
empty = sorted(layout.cell(index).name for index in children
               if layout.cell(index).is_empty() or layout.cell(index).bbox().empty())
if empty:
    report("miss", f"{len(empty)} empty cells placed in {top_name} or tia_group: {', '.join(empty[:10])}")
else:
    report("read", f"{len(children)} cells placed in {top_name} and tia_group, none of them empty")


def shapes_on(name):
    number, datatype = layers[name]
    index = layout.find_layer(number, datatype)
    if index is None:
        return 0, db.DBox()
    count = sum(placements_count * layout.cell(cell).shapes(index).size()
                for cell, placements_count in placements.items())
    return count, top.dbbox_per_layer(index)


# seal ring
count, extent = shapes_on(seal_layer)
number, datatype = layers[seal_layer]
if not count:
    report("miss", f"no seal ring: no shape on {seal_layer} ({number}/{datatype})")
else:
    report("read", f"seal ring: {count} shapes on {seal_layer} ({number}/{datatype}), over {extent}")
    # Everything but the ring itself lies inside it.
    seal_index = layout.find_layer(number, datatype)
    outside = [instance.cell.name for instance in top.each_inst()
               if instance.cell.bbox_per_layer(seal_index).empty() and not instance.dbbox().inside(extent)]
    if outside:
        report("miss", f"{len(outside)} instances reach outside the seal ring: {', '.join(sorted(set(outside))[:5])}")
    if die_width != "-" and not extent.inside(die):
        report("miss", f"seal ring {extent} reaches outside the die {die}")

# fill
for name in fill_layers:
    count, extent = shapes_on(name)
    number, datatype = layers[name]
    if count:
        report("read", f"fill: {count} shapes on {name} ({number}/{datatype})")
    else:
        report("miss", f"no fill on {name} ({number}/{datatype})")

# partitions
if group is None or group.cell_index() not in placements:
    report("miss", "no tia_group layout placed in the top cell")
else:
    report("read", f"tia_group layout placed {placements[group.cell_index()]} times")

report("done", "gds")
