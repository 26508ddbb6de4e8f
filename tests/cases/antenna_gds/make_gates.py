"""Bad and good inputs for the antenna check on a GDS.

Each file holds one n-channel gate of 0.26 um2 whose poly climbs a via stack to a 10 x 10 um
Metal4 plate, a ratio of about 385 on Metal4 against the limit of 200.
plate_no_diode.gds has no diode on the net. plate_diode_metal5.gds has a 1 um2 diode that joins
the plate only through Metal5, so it protects nothing while Metal4 is etched, which the kit's own
deck accepts. plate_diode_metal1.gds joins the same diode to the gate on Metal1 and must pass.
    python make_gates.py OUTPUT_DIRECTORY
"""

import os
import sys

import klayout.db as kdb

LAYERS = {
    "Activ": (1, 0),
    "GatPoly": (5, 0),
    "Cont": (6, 0),
    "Metal1": (8, 0),
    "Via1": (19, 0),
    "Metal2": (10, 0),
    "Via2": (29, 0),
    "Metal3": (30, 0),
    "Via3": (49, 0),
    "Metal4": (50, 0),
    "Via4": (66, 0),
    "Metal5": (67, 0),
}
STACK = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4"]


def square(x, y, half):
    return (x - half, y - half, x + half, y + half)


# contact and stack from Metal1 to Metal4 at (x, y)
def stack(x, y):
    boxes = [("Cont", square(x, y, 0.08))]
    for layer in STACK:
        boxes.append((layer, square(x, y, 0.095 if layer.startswith("Via") else 0.3)))
    return boxes


def gate():
    boxes = [
        ("Activ", (0.0, 0.0, 1.0, 2.0)),
        ("GatPoly", (0.435, -0.5, 0.565, 3.0)),
        ("GatPoly", (0.3, 2.6, 0.7, 3.0)),
    ]
    boxes += stack(0.5, 2.8)
    boxes.append(("Metal4", (-5.0, 2.5, 5.0, 12.5)))
    return boxes


def diode(x, y):
    return [("Activ", (x - 0.5, y - 0.5, x + 0.5, y + 0.5)), ("Cont", square(x, y, 0.08)),
            ("Metal1", square(x, y, 0.3))]


def write(path, boxes):
    layout = kdb.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("antenna_gate")
    for layer, box in boxes:
        cell.shapes(layout.layer(*LAYERS[layer])).insert(kdb.DBox(*box))
    layout.write(path)


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)

    write(os.path.join(folder, "plate_no_diode.gds"), gate())

    # diode with its own stack to a separate Metal4 pad, joined to the plate on Metal5
    high = gate() + diode(10.0, 2.8) + stack(10.0, 2.8)[1:]
    high += [("Via4", square(10.0, 2.8, 0.095)), ("Via4", square(4.0, 2.8, 0.095)),
             ("Metal5", (3.7, 2.5, 10.3, 3.1))]
    write(os.path.join(folder, "plate_diode_metal5.gds"), high)

    low = gate() + diode(0.5, -2.0) + [("Metal1", (0.2, -2.3, 0.8, 3.1))]
    write(os.path.join(folder, "plate_diode_metal1.gds"), low)


if __name__ == "__main__":
    main()
