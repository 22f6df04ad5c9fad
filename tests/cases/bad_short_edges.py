# A small layout for the short-edge spacing check, with one gap too small for each case that
# the flow's deck does not measure and, beside each, the same shapes at the legal gap.
# Run as: klayout -b -zz -r tests/cases/bad_short_edges.py -rd output=GDS
# make drc-short-edges-bad expects one marker each of M1.S.1, M2.S.2, M2.S.5, M3.S.2 and M8.S.2.

import pya

layout = pya.Layout()
layout.dbu = 0.00025
top = layout.create_cell("short_edges")
layers = {name: layout.layer(number, 0) for name, number in (("M1", 19), ("M2", 20), ("M3", 30), ("M8", 80))}


def box(layer, x1, y1, x2, y2):
    top.shapes(layers[layer]).insert(pya.DBox(x1 / 1000.0, y1 / 1000.0, x2 / 1000.0, y2 / 1000.0))


# Each pair stands in its own 10 um column: the bad gap at y = 0 and the legal one at y = 5 um.
for row, (gap_bad, gap_good) in enumerate(((16, 18), (21, 25), (28, 31), (21, 21), (40, 43))):
    x = row * 10000
    for y, gap in ((0, gap_bad), (5000, gap_good)):
        if row == 0:
            # M1 side to side: two long wires
            box("M1", x, y, x + 18, y + 1000)
            box("M1", x + 18 + gap, y, x + 36 + gap, y + 1000)
        elif row == 1:
            # M2 tip to side: a wire end of 18 nm below a long wire
            box("M2", x, y + 500, x + 1000, y + 518)
            box("M2", x + 400, y, x + 418, y + 500 - gap)
        elif row == 2:
            # M2 tip to tip: an end of 18 nm facing an end of 30 nm
            box("M2", x, y, x + 1000, y + 18)
            box("M2", x + 1000 + gap, y - 6, x + 2000 + gap, y + 24)
        elif row == 3:
            # M3 beside a via pad 90 nm wide: 34 nm tall (tips) at y = 0, 38 nm tall (sides) at 5 um
            box("M3", x, y - 500, x + 18, y + 500)
            height = 34 if y == 0 else 38
            box("M3", x + 18 + gap, y - height // 2, x + 108 + gap, y + height // 2)
        else:
            # M8 short edge to long edge: a 60 nm stub end beside a long strap
            box("M8", x, y, x + 2000, y + 1600)
            box("M8", x + 2000 + gap, y + 500, x + 3000 + gap, y + 560)

layout.write(output)
print(f"bad_short_edges: wrote {output}")
