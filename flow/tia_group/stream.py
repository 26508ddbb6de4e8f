"""Streams the routed partition to GDS with the kit's cell and SRAM layouts."""

import json
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
from stream import kit, platform, stream

design_file, def_file, gds_file = sys.argv[1:]
with open(design_file) as channel:
    design = json.load(channel)
macros = design["macros"]

sram = os.path.join(kit, "sg13g2_sram")
lefs = [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
lefs += [os.path.join(sram, "lef", macro + ".lef") for macro in macros]
layouts = [os.path.join(platform, "gds", "sg13g2_stdcell.gds")]
layouts += [os.path.join(sram, "gds", macro + ".gds") for macro in macros]

stream(design["top"], def_file, gds_file, lefs, layouts)
