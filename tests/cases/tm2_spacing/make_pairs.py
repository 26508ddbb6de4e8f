"""Bad and good inputs for the TopMetal2 spacing check.

pairs_bad.gds holds three shapes that break the rule, each 3 um apart: a 2 um line beside a 10 um
strap over 100 um, two 10 um straps over 100 um, and a notch between two 10 um arms of one shape
over 70 um. Beside them are the near misses of pairs_clean.gds: the first pair 6 um apart, the
same spacing over only 40 um, two 4 um lines over 100 um, and a line of exactly 5 um.
    python make_pairs.py OUTPUT_DIRECTORY
"""

import os
import sys

import klayout.db as kdb

TOPMETAL2 = (134, 0)


def write(path, boxes):
    layout = kdb.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("tm2_pairs")
    layer = layout.layer(*TOPMETAL2)
    for left, bottom, right, top in boxes:
        cell.shapes(layer).insert(kdb.DBox(left, bottom, right, top))
    layout.write(path)


# two lines along x in row N, which starts at y = 200 N um
def pair(row, first, second, space, run):
    y = row * 200.0
    return [(0.0, y, run, y + first), (0.0, y + first + space, run, y + first + space + second)]


# a 10 um base with two 10 um arms standing on it, 3 um apart
def notch(row):
    y = row * 200.0
    return [(0.0, y, 100.0, y + 10.0), (0.0, y + 10.0, 10.0, y + 80.0), (13.0, y + 10.0, 23.0, y + 80.0)]


clean = (pair(3, 10.0, 2.0, 6.0, 100.0) + pair(4, 10.0, 2.0, 3.0, 40.0) + pair(5, 4.0, 4.0, 3.0, 100.0)
         + pair(6, 5.0, 2.0, 3.0, 100.0))
bad = pair(0, 10.0, 2.0, 3.0, 100.0) + pair(1, 10.0, 10.0, 3.0, 100.0) + notch(2) + clean

directory = sys.argv[1]
os.makedirs(directory, exist_ok=True)
write(os.path.join(directory, "pairs_bad.gds"), bad)
write(os.path.join(directory, "pairs_clean.gds"), clean)
print(f"make_pairs: pairs_bad.gds and pairs_clean.gds in {directory}")
