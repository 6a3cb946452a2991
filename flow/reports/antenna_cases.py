"""Writes a small GDS of three planted antenna cases for the strict antenna check's fault mode
(flow/reports/antenna_fault.sh). Each case is a gate of 1 um2 whose Metal1 is joined by Via1 to a
Metal2 wire of 500 um2 (a ratio of 500 against the limit of 200):
  case A, at y = 0: no diode;
  case B, at y = 100: a diode (an active area of 2 um2 with a contact) joined on Metal1;
  case C, at y = 200: the same diode joined only through Metal3, above the Metal2 wire.
The strict check must flag A and C; the kit's deck flags A alone, since it gives C the diode's limit.
Usage: antenna_cases.py OUT.gds"""
import sys
import klayout.db as db

layers = {'Activ': (1, 0), 'GatPoly': (5, 0), 'Cont': (6, 0), 'Metal1': (8, 0), 'Via1': (19, 0),
          'Metal2': (10, 0), 'Via2': (29, 0), 'Metal3': (30, 0)}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell('antenna_cases')
index = {name: layout.layer(*number) for name, number in layers.items()}


def box(name, x0, y0, x1, y1, oy):
    top.shapes(index[name]).insert(db.DBox(x0, y0 + oy, x1, y1 + oy))


for case, oy in (('A', 0.0), ('B', 100.0), ('C', 200.0)):
    # the gate, 0.5 x 2 um, its poly contacted on the field above the active area
    box('Activ', 0, 0, 2, 2, oy)
    box('GatPoly', 0.75, -1, 1.25, 3, oy)
    box('Cont', 0.92, 2.42, 1.08, 2.58, oy)
    box('Metal1', 0.6, 2.3, 4.0, 2.9, oy)
    box('Via1', 3.5, 2.5, 3.69, 2.69, oy)
    box('Metal2', 3.3, 2.2, 503.3, 3.2, oy)
    if case == 'A':
        continue
    # the diode: 2 um2 of active area with a contact and a Metal1 pad
    box('Activ', 10, 5, 12, 6, oy)
    box('Cont', 10.92, 5.42, 11.08, 5.58, oy)
    box('Metal1', 10.5, 5.2, 11.5, 5.8, oy)
    if case == 'B':
        box('Metal1', 3.8, 2.3, 11.2, 2.9, oy)
        box('Metal1', 10.8, 2.3, 11.2, 5.8, oy)
    else:
        box('Via1', 10.9, 5.4, 11.09, 5.59, oy)
        box('Metal2', 10.7, 5.2, 11.3, 5.8, oy)
        box('Via2', 10.9, 5.4, 11.09, 5.59, oy)
        box('Metal3', 10.7, 2.2, 11.3, 5.8, oy)
        box('Via2', 10.9, 2.5, 11.09, 2.69, oy)

layout.write(sys.argv[1])
