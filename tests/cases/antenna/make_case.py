"""Write the antenna check's test layout.

Two transistor gates, each on a Metal1 wire of 0.2 x 100 um, an antenna ratio
of about 308 against the kit's 200:
  exposed    nothing else on the wire, so the check must report it;
  protected  the same, with an n+ diffusion of 1 um2 joined on Metal1, so the
             check must pass it.
Usage: python make_case.py OUT.gds
"""

import sys

import klayout.db as db

# Layers of the kit's antenna deck (layer, datatype)
ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)


def box(cell, layout, layer, x0, y0, x1, y1):
    """Draw a rectangle in micrometres."""
    index = layout.layer(*layer)
    cell.shapes(index).insert(db.DBox(x0, y0, x1, y1))


def antenna(cell, layout, x, diode):
    """Draw one gate with its wire at x, and a diode if asked."""
    # Gate: 0.13 x 0.50 um of poly over active
    box(cell, layout, ACTIV, x, 0.0, x + 0.80, 0.50)
    box(cell, layout, GATPOLY, x + 0.335, -0.20, x + 0.465, 1.20)
    # Poly pad with its contact, off the active area
    box(cell, layout, GATPOLY, x + 0.22, 0.90, x + 0.58, 1.26)
    box(cell, layout, CONT, x + 0.32, 1.00, x + 0.48, 1.16)
    # The wire: 0.2 x 100 um of Metal1 up from the contact
    box(cell, layout, METAL1, x + 0.29, 0.97, x + 0.51, 1.19)
    box(cell, layout, METAL1, x + 0.30, 1.00, x + 0.50, 101.00)
    if diode:
        # 1.0 x 1.0 um of n+ active, joined to the wire by a contact
        box(cell, layout, ACTIV, x + 1.40, 50.0, x + 2.40, 51.0)
        box(cell, layout, CONT, x + 1.82, 50.42, x + 1.98, 50.58)
        box(cell, layout, METAL1, x + 0.30, 50.35, x + 2.05, 50.65)


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_case")
    antenna(top, layout, 0.0, diode=False)
    antenna(top, layout, 20.0, diode=True)
    layout.write(sys.argv[1])


if __name__ == "__main__":
    main()
