import sys

import klayout.db as db

# layers as the kit's density deck takes them: drawn and fill (and Activ's mask datatype), less slits
LAYERS = {
    "Activ": ((1, 0), (1, 20), (1, 22)),
    "GatPoly": ((5, 0), (5, 22)),
    "Metal1": ((8, 0), (8, 22)),
    "Metal2": ((10, 0), (10, 22)),
    "Metal3": ((30, 0), (30, 22)),
    "Metal4": ((50, 0), (50, 22)),
    "Metal5": ((67, 0), (67, 22)),
    "TopMetal1": ((126, 0), (126, 22)),
    "TopMetal2": ((134, 0), (134, 22)),
}
SLITS = {"Metal1": (8, 24), "Metal2": (10, 24), "Metal3": (30, 24), "Metal4": (50, 24), "Metal5": (67, 24),
         "TopMetal1": (126, 24), "TopMetal2": (134, 24)}
GLOBAL = {"Activ": (35, 55), "GatPoly": (15, None), "TopMetal1": (25, 70), "TopMetal2": (25, 70)}
WINDOW = {"Activ": (25, 65)}
for metal in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5"):
    GLOBAL[metal] = (35, 60)
    WINDOW[metal] = (25, 75)
# the top's own area is held to the global limits on the layers its fill reaches. Its Activ and
# GatPoly lie mostly in the pad cells, where no fill may go, and the kit's rules for them are global,
# so they are judged over the die alone.
OWN_JUDGED = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
# the top's own part of a window is judged where it is at least a quarter of the window, since a
# sliver along the partition's edge weighs little in it
OWN_SHARE_MIN = 0.25
# windows of 800 um at a 400 um step from the die's corner, the last row and column flush with the
# far edges
WINDOW_UM = 800.0
STEP_UM = 400.0
BOUNDARY_LAYER = (189, 0)


class Areas(db.TileOutputReceiver):
    def __init__(self):
        self.tiles = {}

    def put(self, ix, iy, tile, value, dbu, clip):
        self.tiles[(ix, iy)] = value


def argument(name):
    value = globals().get(name)
    if value is None:
        print(f"density: missing -rd {name}=...")
        sys.exit(2)
    return value


def tile_areas(layer_name, origin, count, size):
    """Area of the layer in each tile, in the whole tile and in its part over the partition, um2."""
    processor = db.TilingProcessor()
    processor.dbu = layout.dbu
    processor.threads = int(threads)
    processor.tile_size(size, size)
    processor.tile_origin(*origin)
    processor.tiles(*count)
    names = []
    for index, (number, datatype) in enumerate(LAYERS[layer_name]):
        layer = layout.find_layer(number, datatype)
        if layer is not None:
            names.append(f"in{index}")
            processor.input(names[-1], layout, top.cell_index(), layer)
    if not names:
        return None
    expression = "(" + " + ".join(names) + ")"
    slit = SLITS.get(layer_name)
    if slit and layout.find_layer(*slit) is not None:
        processor.input("slit", layout, top.cell_index(), layout.find_layer(*slit))
        expression += " - slit"
    processor.var("partition", partition)
    processor.var("die", die)
    receiver = Areas()
    processor.output("out", receiver)
    # Region.area of an empty box is the whole tile's, so empty clips count as zero.
    processor.queue(f"var shapes = ({expression}).merged; var in_die = _tile.bbox & die; "
                    f"var in_partition = _tile.bbox & partition; "
                    f"_output(out, [in_die.empty ? 0 : shapes.area(in_die), in_partition.empty ? 0 : shapes.area(in_partition)])")
    processor.execute(f"density of {layer_name}")
    return {key: [value * layout.dbu ** 2 for value in values] for key, values in receiver.tiles.items()}


def overlap(box_a, box_b):
    box = box_a & box_b
    return 0.0 if box.empty() else box.area() * layout.dbu ** 2


def window_starts(low, high):
    starts = [low + k * STEP_UM for k in range(int((high - low - WINDOW_UM) // STEP_UM) + 1)]
    if high - low > starts[-1] + WINDOW_UM - low + 1e-6:
        starts.append(high - WINDOW_UM)
    return starts


layout = db.Layout()
layout.read(argument("input"))
top = layout.top_cell()
threads = globals().get("threads", "1")
if globals().get("case"):
    exec(open(case).read())

# die from the placement boundary, as the deck takes it, partition from the largest instance of the top cell
boundary = layout.find_layer(*BOUNDARY_LAYER)
die = top.bbox() if boundary is None else top.bbox_per_layer(boundary)
children = sorted(top.each_inst(), key=lambda child: child.bbox().area(), reverse=True)
if not children or children[0].bbox().area() < 0.1 * die.area():
    print("density: no partition instance in the top cell")
    sys.exit(2)
partition = children[0].bbox()
die_um = die.to_dtype(layout.dbu)
partition_um = partition.to_dtype(layout.dbu)
die_area = die.area() * layout.dbu ** 2
partition_area = partition.area() * layout.dbu ** 2
own_area = die_area - partition_area
print(f"die {die_um.width():.3f} x {die_um.height():.3f} um, partition {children[0].cell.name} "
      f"{partition_um.width():.3f} x {partition_um.height():.3f} um at ({partition_um.left:.3f}, {partition_um.bottom:.3f}), "
      f"top's own area {own_area / 1e6:.4f} mm2")

x_starts = window_starts(die_um.left, die_um.right)
y_starts = window_starts(die_um.bottom, die_um.top)
windows = [db.DBox(x, y, x + WINDOW_UM, y + WINDOW_UM) for x in x_starts for y in y_starts]

# each window is four 400 um tiles of one of four grids, aligned to the die's near or far edges, so
# four passes of a layer give every window
grids = {}
for x_origin in sorted({die_um.left, die_um.right - WINDOW_UM - STEP_UM * ((die_um.width() - WINDOW_UM) // STEP_UM)}):
    for y_origin in sorted({die_um.bottom, die_um.top - WINDOW_UM - STEP_UM * ((die_um.height() - WINDOW_UM) // STEP_UM)}):
        count = (int((die_um.right - x_origin) // STEP_UM) + 1, int((die_um.top - y_origin) // STEP_UM) + 1)
        grids[(x_origin, y_origin)] = count

faults = []
print(f"{'layer':10s} {'die %':>7s} {'own %':>7s} {'over partition %':>17s} {'windows':>8s} "
      f"{'lowest window %':>16s} {'lowest own share %':>19s} {'highest window %':>17s}")
for name in LAYERS:
    passes = {origin: tile_areas(name, origin, count, STEP_UM) for origin, count in grids.items()}
    if any(tiles is None for tiles in passes.values()):
        print(f"{name:10s} no shapes")
        faults.append(f"{name}: no shapes")
        continue
    first = passes[(die_um.left, die_um.bottom)]
    total = sum(values[0] for values in first.values())
    over = sum(values[1] for values in first.values())
    own = total - over

    window_figures = []
    for window in windows:
        x_origin = max(origin for origin in {key[0] for key in grids} if (window.left - origin) % STEP_UM < 1e-6)
        y_origin = max(origin for origin in {key[1] for key in grids} if (window.bottom - origin) % STEP_UM < 1e-6)
        tiles = passes[(x_origin, y_origin)]
        ix, iy = int(round((window.left - x_origin) / STEP_UM)), int(round((window.bottom - y_origin) / STEP_UM))
        parts = [tiles.get((ix + i, iy + j), [0.0, 0.0]) for i in (0, 1) for j in (0, 1)]
        window_total = sum(part[0] for part in parts)
        window_over = sum(part[1] for part in parts)
        box = window.to_itype(layout.dbu)
        window_area = overlap(box, die)
        window_partition = overlap(box, partition)
        judged = window_area - window_partition >= OWN_SHARE_MIN * window_area
        own_share = (window_total - window_over) / (window_area - window_partition) if judged else None
        window_figures.append((window_total / window_area, own_share, window))

    low_global, high_global = GLOBAL[name]
    density = 100 * total / die_area
    if density < low_global or (high_global is not None and density > high_global):
        faults.append(f"{name}: global {density:.2f}% outside {low_global} to {high_global}%")
    own_density = 100 * own / own_area
    if name in OWN_JUDGED and (own_density < low_global or (high_global is not None and own_density > high_global)):
        faults.append(f"{name}: top's own area {own_density:.2f}% outside {low_global} to {high_global}%")
    lowest = min(window_figures, key=lambda figure: figure[0])
    highest = max(window_figures, key=lambda figure: figure[0])
    shares = [figure for figure in window_figures if figure[1] is not None]
    lowest_share = min(shares, key=lambda figure: figure[1])
    if name in WINDOW:
        low_window, high_window = WINDOW[name]
        for ratio, share, window in window_figures:
            if ratio * 100 < low_window or ratio * 100 > high_window:
                faults.append(f"{name}: window {window} at {100 * ratio:.2f}%")
            if share is not None and share * 100 < low_window:
                faults.append(f"{name}: own part of window {window} at {100 * share:.2f}%")
    print(f"{name:10s} {density:7.2f} {own_density:7.2f} {100 * over / partition_area:17.2f} {len(window_figures):8d} "
          f"{100 * lowest[0]:16.2f} {100 * lowest_share[1]:19.2f} {100 * highest[0]:17.2f}")

for fault in faults:
    print(f"below or above a limit: {fault}")
print("DENSITY FAIL" if faults else "DENSITY PASS")
sys.exit(1 if faults else 0)
