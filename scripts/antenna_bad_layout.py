#!/usr/bin/env python3
"""Bad input of the antenna check: three gates under a long Metal2 wire.

Writes a GDS with one cell, antenna_bad, holding three nets. Each is a
transistor gate of 0.13 x 0.5 um (0.065 um2) whose poly is contacted to
Metal1 and joined by Via1 to a Metal2 wire of 30 x 1 um, a ratio of about
460 on Metal2 against the limit of 200:
- net 1 has no diffusion at all, and must be flagged at Metal2;
- net 2 has a diode of 0.5 x 0.5 um joined on Metal1 beside the gate, and
  must not be flagged;
- net 3 has the same diode joined only on Metal3, above the Metal2 wire, and
  must be flagged at Metal2, which the kit's own deck passes.
The antenna check on this layout must fail with markers on Ant.b_Metal2.

Usage: antenna_bad_layout.py OUT.gds
"""

import sys

import klayout.db as db

LAYERS = {
    "Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0), "Metal2": (10, 0),
    "Via1": (19, 0), "Via2": (29, 0), "Metal3": (30, 0),
}


def main():
    if len(sys.argv) != 2:
        print(__doc__)
        return 2
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("antenna_bad")
    index = {name: layout.layer(*number) for name, number in LAYERS.items()}

    def box(layer, x1, y1, x2, y2):
        cell.shapes(index[layer]).insert(db.DBox(x1, y1, x2, y2))

    for net in range(3):
        y = net * 20.0
        # transistor: Activ 1.0 x 0.5, poly 0.13 wide across it
        box("Activ", 0.0, y, 1.0, y + 0.5)
        box("GatPoly", 0.435, y - 0.3, 0.565, y + 1.4)
        # poly pad with a contact, Metal1 and Via1 up to the long Metal2 wire
        box("GatPoly", 0.3, y + 1.0, 0.7, y + 1.4)
        box("Cont", 0.42, y + 1.12, 0.58, y + 1.28)
        box("Metal1", 0.3, y + 1.05, 0.7, y + 1.35)
        box("Via1", 0.405, y + 1.105, 0.595, y + 1.295)
        box("Metal2", 0.2, y + 1.0, 30.2, y + 2.0)
        if net == 0:
            continue
        # diode: Activ 0.5 x 0.5 with a contact and Metal1
        box("Activ", 3.0, y - 3.0, 3.5, y - 2.5)
        box("Cont", 3.17, y - 2.83, 3.33, y - 2.67)
        box("Metal1", 3.1, y - 2.9, 3.4, y - 2.6)
        if net == 1:
            # joined to the gate's Metal1
            box("Metal1", 0.3, y - 2.9, 3.4, y - 2.6)
            box("Metal1", 0.3, y - 2.9, 0.6, y + 1.35)
        else:
            # joined only on Metal3: Via1, Metal2 and Via2 above the diode,
            # and Via2 on the long wire, with a Metal3 bridge
            box("Via1", 3.155, y - 2.845, 3.345, y - 2.655)
            box("Metal2", 3.05, y - 2.95, 3.45, y - 2.55)
            box("Via2", 3.155, y - 2.845, 3.345, y - 2.655)
            box("Via2", 3.155, y + 1.405, 3.345, y + 1.595)
            box("Metal3", 3.05, y - 2.95, 3.45, y + 1.65)
    layout.write(sys.argv[1])
    return 0


if __name__ == "__main__":
    sys.exit(main())
