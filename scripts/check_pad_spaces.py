"""Least spaces from the pad openings to Activ inside the chip and to the seal ring's Activ.
Run as: python check_pad_spaces.py GDS (with the klayout module)."""
import sys

import klayout.db as db

PASSIV, DFPAD, ACTIV, EDGESEAL = (9, 0), (41, 0), (1, 0), (39, 0)
# the kit's recommended spaces: Pad.d1R and, for wire bonding, Pad.dR
TO_ACTIV_UM = 11.2
TO_SEAL_UM = 25.0
SEARCH_UM = 40.0


def fail(message):
    print(f"PAD SPACES ERROR: {message}")
    sys.exit(2)


if len(sys.argv) != 2:
    fail("usage: check_pad_spaces.py GDS")
layout = db.Layout()
try:
    layout.read(sys.argv[1])
except RuntimeError as error:
    fail(str(error))
top = layout.top_cell()


def layer(number):
    index = layout.find_layer(*number)
    if index is None:
        fail(f"{sys.argv[1]} has no layer {number[0]}/{number[1]}")
    return index


openings = (db.Region(top.begin_shapes_rec(layer(PASSIV))) & db.Region(top.begin_shapes_rec(layer(DFPAD)))).merged()
if openings.is_empty():
    fail("no pad opening")
window = db.Region([box.bbox().enlarged(round(SEARCH_UM / layout.dbu)) for box in openings.each()]).merged()
activ = db.Region(top.begin_shapes_rec_touching(layer(ACTIV), window.bbox())) & window
seal = db.Region(top.begin_shapes_rec_touching(layer(EDGESEAL), window.bbox()))
inner, ring = activ - seal, activ & seal
if ring.is_empty():
    fail("no seal ring Activ near the pad openings")

faults = 0
for name, other, limit in (("Activ", inner, TO_ACTIV_UM), ("seal ring", ring, TO_SEAL_UM)):
    pairs = openings.separation_check(other, round(SEARCH_UM / layout.dbu), False, db.Metrics.Euclidian)
    spaces = [pair.distance() * layout.dbu for pair in pairs.each()]
    close = sum(space < limit for space in spaces)
    least = f"{min(spaces):.3f} um" if spaces else f"over {SEARCH_UM:g} um"
    print(f"{openings.count()} openings to {name}: least {least}, {close} under {limit:g} um")
    faults += close
print("PAD SPACES FAIL" if faults else "PAD SPACES PASS")
sys.exit(1 if faults else 0)
