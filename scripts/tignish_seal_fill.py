import re
import sys
import time

import klayout.db as db
import pya

SEAL_LIBRARY = "SG13_dev"
SEAL_CELL = "sealring"

# drawn and fill datatypes of each filled layer
DRAWN = 0
PIN = 2
FILL = 22
ACTIV, GATPOLY, CONT, PSD, TRANS, SALBLOCK, NWELL, NBULAY, EDGESEAL = 1, 5, 6, 14, 26, 28, 31, 32, 39
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
TOP_METALS = {"TopMetal1": 126, "TopMetal2": 134}
UPRIGHT = {"Metal2", "Metal4", "TopMetal1"}

# Fill keeps 5 um inside the seal ring, whose corners are cut at 45 degrees. With the bond pads set
# off their pad cells, 10 um left GatPoly at 14.99% of the die, under the kit's 15% minimum.
SEAL_CLEARANCE = 5.0

# Activ squares with a row of GatPoly bars above each row of them. The kit's spacing rules for both
# fills count only drawn shapes, so the two rows are packed 0.3 um apart, and the fill keeps 1.2 um
# from every drawn device shape, over the 1.1 um that AFil.c and GFil.d ask.
ACTIV_SIZE = 4.6
DEVICE_PITCH_X = 5.2
POLY_SIZE = (4.4, 2.6)
DEVICE_GAP = 0.3
DEVICE_PITCH_Y = ACTIV_SIZE + POLY_SIZE[1] + 2 * DEVICE_GAP
DEVICE_KEEP_OUT = 1.2

# metal bars of 5 x 2 um, 1.2 um apart and 0.7 um from drawn metal (Mn.f asks 0.6 um beside lines
# over 10 um wide), and top metal bars of 10 x 5 um, 3 um apart and 7.5 um from it. Each runs along
# its layer's routing direction, so that it fits between the partition's wires.
METAL_SIZE = (5.0, 2.0)
METAL_SPACE = 1.2
METAL_KEEP_OUT = 0.7

# outside the partition the pad cells' own metal sets the density. They hold little Metal2, which
# gets 5 um squares 0.6 um apart there, and over 80% of Metal3 to Metal5, whose bars keep 2.4 um
# apart there so that the top's own area stays under the 60% global maximum.
OWN_METAL_FILL = {
    "Metal1": (METAL_SIZE, METAL_SPACE),
    "Metal2": ((5.0, 5.0), 0.6),
    "Metal3": (METAL_SIZE, 2.4),
    "Metal4": (METAL_SIZE, 2.4),
    "Metal5": (METAL_SIZE, 2.4),
}

TOP_METAL_SIZE = (10.0, 5.0)
TOP_METAL_SPACE = 3.0
TOP_METAL_KEEP_OUT = 7.5

# The pad cells and bond pads are closed over gaps up to twice this, which joins each bond pad to its
# pad cell across the 7 um gap but leaves the 12 um between neighbouring bond pads open.
BOND_GAP_CLOSE = 4.0


def say(text):
    print(f"{text} [{time.time() - started:.0f} s]", flush=True)


def argument(name):
    value = globals().get(name)
    if value is None:
        print(f"seal_fill: missing -rd {name}=...")
        sys.exit(2)
    return value


def die_area(def_path):
    text = open(def_path).read(1 << 20)
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        print(f"seal_fill: no UNITS or DIEAREA in {def_path}")
        sys.exit(2)
    scale = float(units[1])
    return [float(value) / scale for value in die.groups()]


def um(value):
    return int(round(value / layout.dbu))


def flat(layer, datatypes=(DRAWN, PIN, FILL), skip=()):
    """The layer's shapes in every cell, less those inside the skipped cells, which fill keeps away from."""
    region = db.Region()
    for datatype in datatypes:
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        shapes = top.begin_shapes_rec(index)
        if skip:
            shapes.unselect_cells([layout.cell(name).cell_index() for name in skip])
        region += db.Region(shapes)
    return region


def grid(allowed, width, height, pitch_x, pitch_y, offset_x=0.0, offset_y=0.0):
    """Bars on a fixed grid from the die's corner, each wholly inside the allowed region."""
    bars = db.Region()
    box = allowed.bbox()
    step_x, step_y = um(pitch_x), um(pitch_y)
    size_x, size_y = um(width), um(height)
    first_x = die_box.left + um(offset_x) + ((box.left - die_box.left) // step_x) * step_x
    first_y = die_box.bottom + um(offset_y) + ((box.bottom - die_box.bottom) // step_y) * step_y
    for y in range(first_y, box.top, step_y):
        for x in range(first_x, box.right, step_x):
            bars.insert(db.Box(x, y, x + size_x, y + size_y))
    return bars.inside(allowed)


def add(layer_number, bars):
    index = layout.layer(layer_number, FILL)
    top.shapes(index).insert(bars)
    return bars.count()


def density(layer_number):
    drawn = flat(layer_number, (DRAWN, FILL))
    return 100.0 * drawn.merged().area() / die_box.area()


started = time.time()
layout = db.Layout()
layout.read(argument("input"))
top = layout.top_cell()
die = die_area(argument("def"))
die_box = db.Box(um(die[0]), um(die[1]), um(die[2]), um(die[3]))

# seal ring, flattened into the top cell
library = pya.Library.library_by_name(SEAL_LIBRARY)
if library is None:
    print(f"seal_fill: no {SEAL_LIBRARY} library; run klayout with -n sg13g2 and KLAYOUT_PATH at the kit")
    sys.exit(2)
declaration = library.layout().pcell_declaration(SEAL_CELL)
defaults = declaration.params_as_hash(declaration.get_parameters())
edge = float(re.sub("[a-zA-Z]+", "", defaults["edgeBox"].default))
width = die_box.width() * layout.dbu - 2 * edge
height = die_box.height() * layout.dbu - 2 * edge
seal = layout.add_pcell_variant(library, declaration.id(), {"w": f"{width:.3f}u", "l": f"{height:.3f}u"})
instance = top.insert(db.CellInstArray(seal, db.Trans(die_box.left, die_box.bottom)))
instance.flatten()
layout.cleanup()
seal_metal = db.Region(top.shapes(layout.layer(METALS["Metal1"], DRAWN))) & (db.Region(die_box) - db.Region(die_box.enlarged(-um(edge + 20.0), -um(edge + 20.0))))
say(f"seal ring: {width:.1f} x {height:.1f} um inside a {edge:g} um edge, Metal1 {seal_metal.area() * layout.dbu ** 2:.0f} um2")

# the region inside the seal ring, less every cell's outline for the device layers
inside = (db.Region(die_box) - seal_metal.merged()).merged()
inside = db.Region([polygon for polygon in inside.each() if polygon.bbox().width() < die_box.width()])
inside = inside.sized(-um(SEAL_CLEARANCE))
outlines = db.Region()
pads = db.Region()
partitions = db.Region()
rows = db.Region()
partition_cells = set()
for child in top.each_inst():
    box = child.bbox()
    name = child.cell.name
    outlines.insert(box)
    if re.match(r"sg13g2_(IOPad|Filler|Corner)|bondpad", name):
        pads.insert(box)
    elif name.startswith("sg13g2_"):
        rows.insert(box)
    elif box.area() > 0.1 * die_box.area():
        partitions.insert(box)
        partition_cells.add(name)
skip = sorted(partition_cells)
# no fill in the gap between each bond pad and its pad cell, which its bridge spans (spec, Floorplan)
pads = pads.merged().sized(um(BOND_GAP_CLOSE)).sized(-um(BOND_GAP_CLOSE))
outlines += pads
say(f"fill region: {inside.area() * layout.dbu ** 2 / 1e6:.3f} mm2 inside the seal ring, "
      f"{len(partition_cells)} partition(s), {pads.count()} pad and bond pad cells, {rows.count()} row cells")

# Activ and GatPoly, never over a cell
device_keep_out = sum((flat(layer, skip=skip) for layer in (ACTIV, GATPOLY, CONT, PSD, TRANS, SALBLOCK, NWELL, NBULAY, EDGESEAL)),
                      outlines).merged().sized(um(DEVICE_KEEP_OUT))
device_allowed = inside - device_keep_out
activ = grid(device_allowed, ACTIV_SIZE, ACTIV_SIZE, DEVICE_PITCH_X, DEVICE_PITCH_Y)
poly = grid(device_allowed, *POLY_SIZE, DEVICE_PITCH_X, DEVICE_PITCH_Y, (ACTIV_SIZE - POLY_SIZE[0]) / 2,
            ACTIV_SIZE + DEVICE_GAP)
say(f"fill Activ: {add(ACTIV, activ)} squares, GatPoly: {add(GATPOLY, poly)} bars")

# metal fill also goes over the partition, clear of its own shapes, because the density rules count
# the whole die and the partition is half of it. Metal1 stays out of every row cell, the partition's
# too, and no fill enters a pad. The SRAMs inside it are kept out whole up to Metal4, on which their
# arrays lie.
row_cells = rows.dup()
memories = db.Region()
memory_cells = set()
for child in top.each_inst():
    if child.cell.name in partition_cells:
        for grandchild in child.cell.each_inst():
            box = grandchild.bbox().transformed(child.trans)
            if grandchild.cell.name.startswith("sg13g2_"):
                row_cells.insert(box)
            elif grandchild.cell.child_cells() > 0:
                memories.insert(box)
                memory_cells.add(grandchild.cell.name)
say(f"fill over the partition: {row_cells.count() - rows.count()} row cells and {memories.count()} memories kept out")
for name, number in METALS.items():
    if name == "Metal5":
        keep_out = flat(number).sized(um(METAL_KEEP_OUT)) + pads
    else:
        keep_out = (flat(number, skip=sorted(memory_cells)) + memories).sized(um(METAL_KEEP_OUT)) + pads
    if name == "Metal1":
        keep_out += row_cells
    allowed = inside - keep_out
    width, height = reversed(METAL_SIZE) if name in UPRIGHT else METAL_SIZE
    over = grid(allowed & partitions, width, height, width + METAL_SPACE, height + METAL_SPACE)
    (width, height), space = OWN_METAL_FILL[name]
    if name in UPRIGHT:
        width, height = height, width
    own = grid(allowed - partitions.sized(um(space)), width, height, width + space, height + space)
    say(f"fill {name}: {add(number, over)} bars over the partition, {add(number, own)} outside it")

for name, number in TOP_METALS.items():
    keep_out = flat(number).sized(um(TOP_METAL_KEEP_OUT)) + pads
    allowed = inside - keep_out
    width, height = reversed(TOP_METAL_SIZE) if name in UPRIGHT else TOP_METAL_SIZE
    bars = grid(allowed, width, height, width + TOP_METAL_SPACE, height + TOP_METAL_SPACE)
    say(f"fill {name}: {add(number, bars)} bars")

for name, number in [("Activ", ACTIV), ("GatPoly", GATPOLY)] + list(METALS.items()) + list(TOP_METALS.items()):
    say(f"density {name}: {density(number):.1f}% of the die, drawn and fill")

options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(argument("output"), options)
say(f"seal_fill: wrote {argument('output')}")
