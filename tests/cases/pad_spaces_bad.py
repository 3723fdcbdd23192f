"""Writes a GDS with one pad opening 8 um from Activ, under the kit's recommended 11.2 um, and 30 um
from the seal ring's Activ. Run as: python pad_spaces_bad.py OUT.gds"""
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("pad_spaces_bad")


def box(number, left, bottom, right, top_um):
    top.shapes(layout.layer(*number)).insert(db.DBox(left, bottom, right, top_um))


for number in ((9, 0), (41, 0)):
    box(number, 100, 100, 165, 165)
box((1, 0), 173, 100, 200, 165)
box((1, 0), 60, 0, 70, 300)
box((39, 0), 60, 0, 70, 300)
layout.write(sys.argv[1])
