"""Writes three small GDS cases for the antenna check (scripts/antenna_gds.sh).

Each case is one transistor gate (Activ 1/0 under GatPoly 5/0, 0.26 um2)
whose poly is contacted to a Metal1 plate of 60 um2, a ratio of 231 against
the limit of 200:

  bare.gds   the plate alone: fails at Metal1
  diode.gds  a diffusion of 1 um2 joined by Metal1: passes
  late.gds   the same diffusion joined only through Via1 and Metal2: fails
             at Metal1, which the kit's own deck passes (it counts the
             diode whatever layer joins it)

Run with a Python that has the klayout module:
  python make_cases.py OUTDIR
"""
import sys
from pathlib import Path

import klayout.db as db

LAYERS = {"activ": (1, 0), "gatpoly": (5, 0), "cont": (6, 0), "metal1": (8, 0),
          "via1": (19, 0), "metal2": (10, 0)}


def case(kind):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("TOP")

    def box(layer, x1, y1, x2, y2):
        index = layout.layer(*LAYERS[layer])
        top.shapes(index).insert(db.DBox(x1, y1, x2, y2))

    # Gate: 0.13 um long, 2 um wide, poly pad above the active area
    box("activ", 0.0, 0.0, 1.0, 2.0)
    box("gatpoly", 0.435, -0.2, 0.565, 2.5)
    box("gatpoly", 0.25, 2.5, 0.75, 3.0)
    box("cont", 0.42, 2.67, 0.58, 2.83)
    # Plate: 6 x 10 um on Metal1
    box("metal1", 0.0, 2.5, 6.0, 12.5)
    if kind in ("diode", "late"):
        box("activ", 10.0, 0.0, 11.0, 1.0)
        box("cont", 10.42, 0.42, 10.58, 0.58)
        box("metal1", 10.2, 0.2, 10.8, 0.8)
    if kind == "diode":
        box("metal1", 5.0, 0.2, 10.8, 0.8)
        box("metal1", 5.0, 0.2, 5.6, 2.5)
    if kind == "late":
        box("via1", 10.405, 0.405, 10.595, 0.595)
        box("via1", 5.405, 5.405, 5.595, 5.595)
        box("metal2", 5.3, 0.3, 5.7, 5.7)
        box("metal2", 5.3, 0.3, 10.7, 0.7)
    return layout


def main():
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    for kind in ("bare", "diode", "late"):
        case(kind).write(str(out / f"{kind}.gds"))


if __name__ == "__main__":
    main()
