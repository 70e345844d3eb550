# Two test layouts for the GDS antenna check (scripts/antenna_gds.sh):
# one transistor gate under a Metal2 plate of 20 um2, about 300 times the
# gate's area. In antenna_bad.gds nothing else joins the net, so the
# cumulative Metal2 ratio is over the limit of 200. In antenna_good.gds a
# contacted n+ diffusion of 0.36 um2 joins it on Metal1, so the net is
# protected from Metal1 up. The layer numbers are the kit's drawing layers
# that its antenna deck reads.
#
#   klayout -b -r tests/antenna/layouts.py -rd out=FOLDER
import os

import klayout.db as db

ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2 = (1, 0), (5, 0), (6, 0), (8, 0), (19, 0), (10, 0)


def write(path, diode):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_test")

    def box(layer, x0, y0, x1, y1):
        top.shapes(layout.layer(*layer)).insert(db.DBox(x0, y0, x1, y1))

    # Gate: 0.13 x 0.5 um of GatPoly over Activ, no contact on the diffusion
    box(ACTIV, 0.0, 0.0, 1.0, 0.5)
    box(GATPOLY, 0.435, -0.3, 0.565, 1.4)
    box(GATPOLY, 0.3, 1.0, 0.7, 1.4)
    # Contact, Metal1, Via1 and the Metal2 plate on the gate's net
    box(CONT, 0.42, 1.12, 0.58, 1.28)
    box(METAL1, 0.3, 1.05, 0.7, 1.35)
    box(VIA1, 0.405, 1.105, 0.595, 1.295)
    box(METAL2, 0.0, 1.0, 20.0, 2.0)
    if diode:
        # Contacted diffusion beside the gate, joined on Metal1
        box(METAL1, 0.3, 1.05, 3.6, 1.35)
        box(METAL1, 3.3, 1.05, 3.6, 3.6)
        box(ACTIV, 3.05, 3.0, 3.65, 3.6)
        box(CONT, 3.37, 3.22, 3.53, 3.38)
    layout.write(path)


out = globals().get("out") or os.environ.get("OUT")
if not out:
    raise SystemExit("layouts.py: give -rd out=FOLDER")
os.makedirs(out, exist_ok=True)
write(os.path.join(out, "antenna_bad.gds"), diode=False)
write(os.path.join(out, "antenna_good.gds"), diode=True)
print(f"layouts.py: antenna_bad.gds and antenna_good.gds in {out}")
