"""Streams the routed top, then adds the kit's seal ring, its metal fill and our own Activ fill."""

import os
import re
import subprocess
import sys

import klayout.db as db

def_file, group_lef, group_gds, gds_file = sys.argv[1:]
work = os.path.dirname(gds_file)
streamed = os.path.join(work, "gds_streamed.gds")
sealed = os.path.join(work, "gds_sealed.gds")
metal_filled = os.path.join(work, "gds_metal_fill.gds")

# stream
subprocess.run([sys.executable, "flow/roubaix_tia/stream.py", def_file, group_lef, group_gds, streamed], check=True)

# seal ring over the whole die
# The ring's cell takes its width upright and its height across, so they are given swapped.
with open(def_file) as channel:
    text = channel.read(200000)
units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
x0, y0, x1, y1 = (float(value) / units for value in re.search(
    r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups())
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout")
scripts = os.path.join(kit, "tech", "scripts")
environment = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=kit)
subprocess.run(["klayout", "-n", "sg13g2", "-zz", "-r", os.path.join(scripts, "sealring.py"),
                "-rd", f"width={y1 - y0}", "-rd", f"height={x1 - x0}", "-rd", f"offset_x={x0}", "-rd", f"offset_y={y0}",
                "-rd", f"input={streamed}", "-rd", f"output={sealed}"], env=environment, check=True)

# Metal and TopMetal fill from the kit. Its Activ and GatPoly step takes far too long on a die of
# this size, so Activ gets the tiled fill below.
subprocess.run(["klayout", "-n", "sg13g2", "-zz", "-r", os.path.join(scripts, "filler.py"),
                "-rd", f"output_file={metal_filled}", "-rd", "no_activ", sealed],
               env=environment, check=True)

# Activ fill
# The cells, SRAMs and pads leave the die at 33% Activ against the kit's 35%, and at 20% GatPoly
# against its 15%, so the free area gets Activ alone. Tiles go wherever no cell, macro, pad or
# partition stands, inside the seal ring. The grid's vias and the bond pads hold metal only, so
# they do not keep the fill out. Each tile keeps 1.5 um from every other outline, which covers the
# kit's spacing of Activ fill to Activ, GatPoly, Cont, NWell and PWell_block, since every such
# shape lies inside an outline.
layout = db.Layout()
layout.read(metal_filled)
top = layout.top_cell()
if top.name != "roubaix_tia":
    sys.exit(f"gds: top cell is {top.name}")
edge_seal = layout.layer(39, 0)
inside = db.Region(top.begin_shapes_rec(edge_seal)).merged().holes()
if inside.is_empty():
    sys.exit("gds: no seal ring")
keep_out = db.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if "FILL_CELL" in name or name.startswith("VIA_") or name.startswith("bondpad") or "sealring" in name.lower():
        continue
    keep_out.insert(instance.bbox())
keep_out.merge()

tile = db.Box(0, 0, 5600, 5800)
activ_fill = layout.create_cell("roubaix_tia_activ_fill")
activ_fill.shapes(layout.layer(1, 22)).insert(db.Box(500, 500, 5100, 5300))
fill_area = inside - keep_out.sized(1000)
top.fill_region(fill_area, activ_fill.cell_index(), tile, None)
count = sum(instance.cell_inst.size() for instance in top.each_inst() if instance.cell_index == activ_fill.cell_index())
print(f"gds: {count} Activ fill tiles")

options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(gds_file, options)
print(f"gds: wrote {gds_file}")
