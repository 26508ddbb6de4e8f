"""Streams the routed top, then adds the kit's seal ring and our own density fill."""

import os
import re
import subprocess
import sys

import klayout.db as db

def_file, group_lef, group_gds, gds_file = sys.argv[1:]
work = os.path.dirname(gds_file)
streamed = os.path.join(work, "gds_streamed.gds")
sealed = os.path.join(work, "gds_sealed.gds")

# stream
subprocess.run([sys.executable, "flow/roubaix_tia/stream.py", def_file, group_lef, group_gds, streamed], check=True)

# seal ring over the whole die
# The ring's cell takes its width upright and its height across, so they are given swapped.
with open(def_file) as channel:
    text = channel.read(200000)
def_units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
x0, y0, x1, y1 = (float(value) / def_units for value in re.search(
    r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups())
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout")
environment = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=kit)
subprocess.run(["klayout", "-n", "sg13g2", "-zz", "-r", os.path.join(kit, "tech", "scripts", "sealring.py"),
                "-rd", f"width={y1 - y0}", "-rd", f"height={x1 - x0}", "-rd", f"offset_x={x0}", "-rd", f"offset_y={y0}",
                "-rd", f"input={streamed}", "-rd", f"output={sealed}"], env=environment, check=True)

layout = db.Layout()
layout.read(sealed)
top = layout.top_cell()
if top.name != "roubaix_tia":
    sys.exit(f"gds: top cell is {top.name}")
inside = db.Region(top.begin_shapes_rec(layout.layer(39, 0))).merged().holes()
if inside.is_empty():
    sys.exit("gds: no seal ring")
die = inside.area() * layout.dbu ** 2
fill_datatype = 22
threads = int(os.environ.get("THREADS") or 4)


def units(value):
    return round(value / layout.dbu)


def fill(free, cell, footprint, step_x, step_y, origin, margin):
    # The fill hands back the polygons that take no footprint apart from the parts left around the
    # footprints that it places, so both go into the same region.
    rest = db.Region()
    top.fill_region(free, cell.cell_index(), footprint, db.Vector(units(step_x), 0), db.Vector(0, units(step_y)),
                    db.DPoint(*origin).to_itype(layout.dbu), rest, db.Vector(units(margin), units(margin)), rest)
    count = sum(instance.size() for instance in top.each_inst() if instance.cell_index == cell.cell_index())
    return rest, count


# Activ and GatPoly fill
# Tiles go wherever no cell stands, since no device layer may lie over a cell, and keep 2 um inside
# the seal ring, whose Activ and pSD run along its inner edge. Each tile keeps at least 1.6 um from
# every outline. That covers the kit's spacing of Activ fill to Activ, GatPoly, Cont and NWell and
# of GatPoly fill to Activ, GatPoly, Cont, pSD and NWell, since every such shape lies inside an
# outline. The routing's vias hold metal and cuts only, so they keep no tile out.
outlines = db.Region()
for instance in top.each_inst():
    if not instance.cell.name.startswith(("sealring", "VIA_")):
        outlines.insert(instance.bbox())
free = inside.sized(units(-2.0)) - outlines.sized(units(1.0))

# A tile holds 55% Activ, under the kit's 65% for any window, and 41% GatPoly in two bars across
# the Activ. The bars stand 0.2 um past its upper and lower edges, over the kit's end cap of
# 0.18 um, and the kit spaces GatPoly fill from drawn Activ only, so they may cross it. Activ keeps
# 1.2 um and GatPoly 1.4 um to the next tile. A second pass half a tile off the first and a pass of
# half-width tiles take what the first leaves.
full = (5.6, db.DBox(0.6, 0.9, 5.0, 5.1), [db.DBox(0.8, 0.7, 2.3, 5.3), db.DBox(3.3, 0.7, 4.8, 5.3)])
half = (2.8, db.DBox(0.6, 0.9, 2.2, 5.1), [db.DBox(0.8, 0.7, 2.0, 5.3)])
activ_area = 0.0
gate_area = 0.0
for index, ((width, activ, bars), origin) in enumerate([(full, (0.0, 0.0)), (full, (2.8, 3.0)), (half, (0.0, 0.0))]):
    tile = layout.create_cell(f"roubaix_tia_activ_fill_{index}")
    tile.shapes(layout.layer(1, fill_datatype)).insert(activ)
    for bar in bars:
        tile.shapes(layout.layer(5, fill_datatype)).insert(bar)
    footprint = db.DBox(0.0, 0.0, width, 6.0).to_itype(layout.dbu)
    free, count = fill(free, tile, footprint, width, 6.0, origin, 0.0)
    activ_area += count * activ.area()
    gate_area += count * sum(bar.area() for bar in bars)
print(f"gds: Activ fill over {100.0 * activ_area / die:.2f}% and GatPoly fill over {100.0 * gate_area / die:.2f}% of the die")

# macros
# A macro keeps its own layout. An SRAM gets no fill on the layers that it draws, whose density it
# holds itself, and a bond pad gets none at all.
macros = []
for cell in layout.each_cell():
    parents = [layout.cell(parent).name for parent in cell.each_parent_cell()]
    if cell.name.startswith("bondpad_") or (cell.name.startswith("RM_IHPSG13_")
                                            and not any(parent.startswith("RM_IHPSG13_") for parent in parents)):
        macros.append(cell.cell_index())
tile_size = 250.0


def free_area(number, clearance, spacing, trans_clearance):
    drawn = layout.layer(number, 0)
    macro_outlines = db.Region()
    instances = top.begin_instances_rec()
    instances.targets = macros
    instances.unselect_cells(macros)
    while not instances.at_end():
        cell = instances.inst_cell()
        box = cell.bbox() if cell.name.startswith("bondpad_") else cell.bbox_per_layer(drawn)
        if not box.empty():
            macro_outlines.insert(box.transformed(instances.trans() * instances.inst_trans()))
        instances.next()

    # The processor takes no reference of its own, so each input stays bound here until it has run.
    # Each tile's part stops short of the tile's edges by half the fill spacing, so that fill placed
    # in two tiles keeps its spacing across the line between them.
    processor = db.TilingProcessor()
    inputs = {"drawn": (number, 0), "pins": (number, 2), "no_fill": (number, 23), "slits": (number, 24),
              "no_metal_fill": (160, 0), "trans": (26, 0)}
    shapes = {}
    for name, (layer_number, datatype) in inputs.items():
        shapes[name] = top.begin_shapes_rec(layout.layer(layer_number, datatype))
        shapes[name].unselect_cells(macros)
        processor.input(name, shapes[name])
    processor.input("macros", macro_outlines)
    processor.input("inside", inside)
    processor.var("clearance", units(clearance))
    processor.var("trans_clearance", units(trans_clearance))
    processor.var("margin", units(spacing / 2))
    region = db.Region()
    processor.output("free", region)
    processor.tile_size(tile_size, tile_size)
    processor.tile_origin(0.0, 0.0)
    processor.tile_border(2 * clearance + 5.0, 2 * clearance + 5.0)
    processor.threads = threads
    processor.queue("_output(free, (inside & _tile.sized(-margin)) - (drawn + pins + macros).sized(clearance)"
                    " - no_fill - slits - no_metal_fill - trans.sized(trans_clearance))")
    processor.execute(f"free area of layer {number}")
    return region


def squares(number, name, width, height, step_x, step_y, free, spacing):
    box = db.DBox(0.0, 0.0, width, height).to_itype(layout.dbu)
    cell = layout.create_cell(f"roubaix_tia_{name}_fill")
    cell.shapes(layout.layer(number, fill_datatype)).insert(box)
    rest, count = fill(free, cell, box, step_x, step_y, (0.0, 0.0), spacing)
    return rest, count * width * height


# metal fill
# A lattice of squares goes first, at 46% metal, well under the kit's 60% for the whole die, since
# the pad cells hold up to 81% on Metal3 to Metal5. What it leaves, mostly the gaps between wires,
# is then filled whole: every part at least 1 um wide, cut into pieces of at most 3.6 um by lines
# 1.4 um wide across the routing direction and, where a piece is still wider than 5 um, along it.
# Cutting away a narrow neck can leave two pieces too close, and two 1 um squares that overlap at a
# corner are less than 1 um wide across it, so a piece with such a fault is dropped. So is a piece
# with a slanted edge, beside the corners of the pad ring and the seal ring: sizing leaves its
# corners off the 5 nm grid and can push them past the free area.
metal_spacing = 0.6
cuts = {"vertical": db.Region(), "horizontal": db.Region()}
bounds = inside.bbox()
pitch = units(5.0)
for x in range(bounds.left // pitch * pitch, bounds.right + pitch, pitch):
    cuts["vertical"].insert(db.Box(x - units(0.7), bounds.bottom, x + units(0.7), bounds.top))
for y in range(bounds.bottom // pitch * pitch, bounds.top + pitch, pitch):
    cuts["horizontal"].insert(db.Box(bounds.left, y - units(0.7), bounds.right, y + units(0.7)))
for name, number, direction in [("Metal1", 8, "horizontal"), ("Metal2", 10, "vertical"), ("Metal3", 30, "horizontal"),
                                ("Metal4", 50, "vertical"), ("Metal5", 67, "horizontal")]:
    free = free_area(number, 0.5, metal_spacing, 1.0)
    rest, area = squares(number, name, 3.4, 3.4, 5.0, 5.0, free, metal_spacing)

    processor = db.TilingProcessor()
    processor.input("rest", rest)
    if direction == "horizontal":
        processor.input("along", cuts["vertical"])
        processor.input("across", cuts["horizontal"])
        extent = "with_bbox_height"
    else:
        processor.input("along", cuts["horizontal"])
        processor.input("across", cuts["vertical"])
        extent = "with_bbox_width"
    processor.var("half_width", units(0.5))
    processor.var("limit", units(5.0))
    processor.var("spacing", units(metal_spacing))
    pieces = db.Region()
    processor.output("pieces", pieces)
    processor.tile_size(tile_size, tile_size)
    processor.tile_origin(0.0, 0.0)
    processor.tile_border(10.0, 10.0)
    processor.threads = threads
    processor.queue(f"var cut = (rest.sized(-half_width).sized(half_width) - along).sized(-half_width).sized(half_width);"
                    f"var narrow = cut.{extent}(0, limit + 1, false);"
                    f"var wide = (cut.{extent}(0, limit + 1, true) - across).sized(-half_width).sized(half_width);"
                    f"var all = ((narrow + wide) & rest).rectilinear;"
                    f"var faults = all.space_check(spacing).polygons(1) + all.width_check(2 * half_width).polygons(1);"
                    f"_output(pieces, all - all.interacting(faults))")
    processor.execute(f"fill pieces of {name}")
    top.shapes(layout.layer(number, fill_datatype)).insert(pieces)
    area += pieces.area() * layout.dbu ** 2
    print(f"gds: {name} fill over {100.0 * area / die:.2f}% of the die")

# TopMetal fill
# The kit's own TopMetal fill keeps 3.05 um rather than its rule's 3.0 um, since it saw spacing
# errors at the exact value. We keep 3.1 um.
for name, number in [("TopMetal1", 126), ("TopMetal2", 134)]:
    free = free_area(number, 3.1, 3.1, 4.9)
    rest, area = squares(number, name, 5.0, 10.0, 8.1, 13.1, free, 3.1)
    print(f"gds: {name} fill over {100.0 * area / die:.2f}% of the die")

options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(gds_file, options)
print(f"gds: wrote {gds_file}")
