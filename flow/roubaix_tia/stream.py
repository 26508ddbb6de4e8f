"""Streams the routed top to GDS with the layouts of its cells, banks, pads and partitions."""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
from stream import kit, platform, stream

def_file, group_lef, group_gds, gds_file = (os.path.abspath(path) for path in sys.argv[1:])
bank = "RM_IHPSG13_1P_256x64_c2_bm_bist"

lefs = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
    os.path.join(kit, "sg13g2_sram", "lef", bank + ".lef"),
    os.path.join(kit, "sg13g2_io", "lef", "sg13g2_io.lef"),
    os.path.join(platform, "lef", "bondpad_70x70.lef"),
    group_lef,
]
layouts = [
    os.path.join(platform, "gds", "sg13g2_stdcell.gds"),
    os.path.join(kit, "sg13g2_sram", "gds", bank + ".gds"),
    os.path.join(kit, "sg13g2_io", "gds", "sg13g2_io.gds"),
    os.path.join(platform, "gds", "bondpad_70x70.gds"),
]

stream("roubaix_tia", def_file, gds_file, lefs, layouts, [group_gds])
