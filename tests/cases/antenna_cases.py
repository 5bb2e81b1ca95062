"""Antenna check cases"""

# Three gates, each under a 20 um by 20 um plate:
#   open       plate on Metal5, no diode
#   protected  plate on Metal5, a diode joined on Metal1
#   late       plate on Metal3, a diode joined only through Metal5
# The strict check must flag open and late and pass protected. The kit's own
# deck passes late, since it counts a diode that any metal joins.

import sys

import klayout.db as db

LAYERS = {
    "Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0),
    "Via1": (19, 0), "Metal2": (10, 0), "Via2": (29, 0), "Metal3": (30, 0),
    "Via3": (49, 0), "Metal4": (50, 0), "Via4": (66, 0), "Metal5": (67, 0),
}
STACK = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5"]

# Gate origins in um, which the check's self-test expects
CASES = {"open": 0.0, "protected": 60.0, "late": 120.0}


def main(path):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_cases")
    index = {name: layout.layer(*number) for name, number in LAYERS.items()}

    def box(name, x0, y0, x1, y1):
        top.shapes(index[name]).insert(db.DBox(x0, y0, x1, y1))

    def pad(name, x, y, half):
        box(name, x - half, y - half, x + half, y + half)

    def stack(x, y, upto):
        # metal pads and vias from Metal1 up to the named layer
        for name in STACK[:STACK.index(upto) + 1]:
            pad(name, x, y, 0.1 if name.startswith("Via") else 0.3)

    def gate(x):
        # a 0.13 um by 0.5 um gate, its poly contacted above the active area
        box("Activ", x, 0.0, x + 1.0, 0.5)
        box("GatPoly", x + 0.435, -0.2, x + 0.565, 1.0)
        box("GatPoly", x + 0.3, 1.0, x + 0.7, 1.4)
        pad("Cont", x + 0.5, 1.2, 0.08)
        return x + 0.5, 1.2

    def diode(x, y):
        # 1 um by 1 um of n-type active area, contacted
        box("Activ", x - 0.5, y - 0.5, x + 0.5, y + 0.5)
        pad("Cont", x, y, 0.08)

    # open
    x, y = gate(CASES["open"])
    stack(x, y, "Via4")
    box("Metal5", x - 10, y - 0.3, x + 10, y + 19.7)

    # protected
    x, y = gate(CASES["protected"])
    stack(x, y, "Via4")
    box("Metal5", x - 10, y - 0.3, x + 10, y + 19.7)
    diode(x + 3.0, y)
    box("Metal1", x - 0.3, y - 0.3, x + 3.3, y + 0.3)

    # late
    x, y = gate(CASES["late"])
    stack(x, y, "Via4")
    box("Metal3", x - 10, y - 0.3, x + 10, y + 19.7)
    diode(x + 30.0, y)
    stack(x + 30.0, y, "Via4")
    box("Metal5", x - 0.3, y - 0.3, x + 30.3, y + 0.3)

    layout.write(path)
    print(f"antenna cases: {len(CASES)} gates written to {path}")


if __name__ == "__main__":
    main(sys.argv[1])
