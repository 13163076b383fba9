"""Small layouts for the strict antenna check (scripts/antenna_strict.sh).

Writes three GDS files into the folder given as the first argument, each with one NMOS gate whose
poly is contacted to Metal1 and runs up to a 300 um Metal2 wire (60 um2 of metal on a 0.065 um2
gate, a ratio of about 920 against the limit of 200):
  bad.gds         no diode on the net: the check must fail;
  late_diode.gds  a diode that joins the net only through Metal3: the check must still fail,
                  since the Metal2 wire is etched before that join exists;
  good.gds        a diode joined on Metal1 beside the gate: the check must pass.
Layers are the kit's GDS numbers as its antenna deck reads them.
"""
import sys
import klayout.db as kdb

ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2, VIA2, METAL3 = (1, 5, 6, 8, 19, 10, 29, 30)


def box(cell, layout, layer, x1, y1, x2, y2):
    cell.shapes(layout.layer(layer, 0)).insert(kdb.DBox(x1, y1, x2, y2))


def case(path, diode):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("bpt")
    # Gate: 0.5 um wide active under a 0.13 um poly line
    box(top, layout, ACTIV, 0.0, 0.0, 1.0, 0.5)
    box(top, layout, GATPOLY, 0.435, -0.3, 0.565, 1.2)
    # Poly landing pad, contact and Metal1
    box(top, layout, GATPOLY, 0.3, 1.0, 0.7, 1.4)
    box(top, layout, CONT, 0.42, 1.12, 0.58, 1.28)
    box(top, layout, METAL1, 0.3, 1.05, 0.7, 1.35)
    # Via1 up to the long Metal2 wire
    box(top, layout, VIA1, 0.405, 1.105, 0.595, 1.295)
    box(top, layout, METAL2, 0.3, 1.0, 300.3, 1.2)
    if diode == "beside":
        # N+ diffusion of 1 um2 beside the gate, contacted to the same Metal1
        box(top, layout, ACTIV, -2.0, 1.0, -1.0, 2.0)
        box(top, layout, CONT, -1.58, 1.42, -1.42, 1.58)
        box(top, layout, METAL1, -1.7, 1.05, 0.7, 1.7)
    elif diode == "late":
        # The same diode, on its own Metal1 and Metal2, joined to the wire only by Metal3
        box(top, layout, ACTIV, -2.0, 3.0, -1.0, 4.0)
        box(top, layout, CONT, -1.58, 3.42, -1.42, 3.58)
        box(top, layout, METAL1, -1.7, 3.3, -1.3, 3.7)
        box(top, layout, VIA1, -1.595, 3.405, -1.405, 3.595)
        box(top, layout, METAL2, -1.7, 3.3, -1.3, 3.7)
        box(top, layout, VIA2, -1.595, 3.405, -1.405, 3.595)
        box(top, layout, METAL3, -1.7, 1.0, -1.3, 3.7)
        box(top, layout, METAL3, -1.7, 1.0, 10.0, 1.2)
        box(top, layout, VIA2, 9.805, 1.005, 9.995, 1.195)
    layout.write(path)


folder = sys.argv[1]
case(f"{folder}/bad.gds", None)
case(f"{folder}/late_diode.gds", "late")
case(f"{folder}/good.gds", "beside")
