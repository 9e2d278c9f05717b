"""Two small layouts for the strict antenna check (make antenna-case), written by this script.

Each holds one transistor gate (GatPoly over Activ, 1 x 0.5 um) whose poly is contacted to a Metal1
pad and through Via1 to a Metal2 plate of 150 x 1 um, a cumulative ratio of 300 against the limit of
200 on Metal2. In 'bad' nothing else joins the net, so the check must fail. In 'good' an n+ diode
of 2 um2 (Activ outside GatPoly and pSD, inside the diode's recognition layer) is contacted to the
same Metal1 pad, so the diode joins the gate on Metal1 and the check must pass. In 'high' the same
diode joins the plate only through Via2, a Metal3 bridge and Via2 again, so on Metal2 the gate still
collects the plate's charge alone: the kit's deck passes this, and the strict check must fail.

usage: python antenna_case.py bad|good|high OUT.gds
"""
import sys

import klayout.db as db

LAYERS = {"activ": (1, 0), "gatpoly": (5, 0), "cont": (6, 0), "metal1": (8, 0), "metal2": (10, 0),
          "via1": (19, 0), "via2": (29, 0), "metal3": (30, 0), "recog_diode": (99, 31)}


def main():
    kind, out = sys.argv[1], sys.argv[2]
    if kind not in ("bad", "good", "high"):
        raise SystemExit("usage: antenna_case.py bad|good|high OUT.gds")
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("lpc")
    index = {name: layout.layer(*number) for name, number in LAYERS.items()}

    def box(name, x1, y1, x2, y2):
        top.shapes(index[name]).insert(db.DBox(x1, y1, x2, y2))

    # transistor: Activ 1 um wide, GatPoly crossing it 0.5 um long, gate area 0.5 um2
    box("activ", 0.0, 0.0, 1.0, 2.0)
    box("gatpoly", -0.5, 0.75, 3.0, 1.25)
    # poly contact on the field, the Metal1 pad and Via1 up to the Metal2 plate
    box("cont", 2.2, 0.83, 2.36, 0.99)
    box("metal1", 2.0, 0.5, 6.0, 1.5)
    box("via1", 5.0, 0.9, 5.19, 1.09)
    box("metal2", 4.5, 0.5, 154.5, 1.5)
    if kind == "good":
        # n+ diode of 2 um2 contacted to the same Metal1 pad
        box("activ", 3.0, -2.0, 5.0, -1.0)
        box("recog_diode", 2.9, -2.1, 5.1, -0.9)
        box("cont", 3.9, -1.58, 4.06, -1.42)
        box("metal1", 3.5, -2.0, 4.5, 1.5)
    if kind == "high":
        # the same diode with a Metal1 and Metal2 stub of its own, joined to the plate on Metal3
        box("activ", 3.0, -6.0, 5.0, -5.0)
        box("recog_diode", 2.9, -6.1, 5.1, -4.9)
        box("cont", 3.9, -5.58, 4.06, -5.42)
        box("metal1", 3.5, -6.0, 4.5, -4.5)
        box("via1", 3.9, -4.9, 4.09, -4.71)
        box("metal2", 3.5, -5.0, 4.5, -3.0)
        box("via2", 3.9, -3.5, 4.09, -3.31)
        box("metal3", 3.5, -3.6, 20.5, -3.2)
        box("metal3", 20.0, -3.6, 20.5, 1.4)
        box("via2", 20.1, 1.0, 20.29, 1.19)
    layout.write(out)


if __name__ == "__main__":
    main()
