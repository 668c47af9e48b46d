#!/usr/bin/env python3
import sys
from pathlib import Path

import klayout.db as db

LI1 = (67, 20)
LI1_PIN = (67, 16)
LI1_LABEL = (67, 5)
MCON = (67, 44)
MET1 = (68, 20)


def box(left, bottom, right, top):
    return db.DBox(left, bottom, right, top)


def write(path, pad_x=None, label_x=0.085):
    layout = db.Layout()
    layout.dbu = 0.001
    layers = {layer: layout.layer(*layer) for layer in (LI1, LI1_PIN, LI1_LABEL, MCON, MET1)}

    # GATE WITH ONE LI1 PIN
    gate = layout.create_cell("gate")
    gate.shapes(layers[LI1]).insert(box(0.0, 0.0, 0.17, 1.0))
    gate.shapes(layers[LI1_PIN]).insert(box(0.0, 0.0, 0.17, 1.0))
    gate.shapes(layers[LI1_LABEL]).insert(db.DText("A", label_x, 0.5))

    top = layout.create_cell("top")
    top.insert(db.DCellInstArray(gate.cell_index(), db.DTrans(db.DVector(5.0, 5.0))))

    # LI1 TO MET1 VIA ON THE PIN
    # The via's li1 pad has the cut's size, so it lies inside the pin unless
    # the via is placed off the pin's centre line.
    if pad_x is not None:
        via = layout.create_cell("L1M1_PR")
        via.shapes(layers[LI1]).insert(box(-0.085, -0.085, 0.085, 0.085))
        via.shapes(layers[MCON]).insert(box(-0.085, -0.085, 0.085, 0.085))
        via.shapes(layers[MET1]).insert(box(-0.145, -0.115, 0.145, 0.115))
        top.insert(db.DCellInstArray(via.cell_index(), db.DTrans(db.DVector(5.0 + pad_x, 5.5))))
        top.shapes(layers[MET1]).insert(box(5.0 + pad_x - 0.07, 5.5, 5.0 + pad_x + 0.07, 8.0))

    layout.write(str(path))


def main():
    directory = Path(sys.argv[1] if len(sys.argv) > 1 else ".")
    directory.mkdir(parents=True, exist_ok=True)
    write(directory / "base.gds")
    write(directory / "pad_inside.gds", pad_x=0.085)
    write(directory / "pad_outside.gds", pad_x=0.135)
    write(directory / "label_moved.gds", pad_x=0.085, label_x=0.1)
    return 0


if __name__ == "__main__":
    sys.exit(main())
