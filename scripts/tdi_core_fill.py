#!/usr/bin/env python3
"""Metal fill of the partition's GDS: bars in lanes along each layer's routing direction, clear of
every drawn shape, written into the top cell on the fill datatype.

usage: tdi_core_fill.py IN.gds IN.def OUT.gds
"""
import bisect
import re
import sys
import time

import klayout.db as db

FILL = 22
EDGE_MARGIN = 2.0

# layer, routing direction, bar width, shortest and longest bar, gap between lanes, gap between bars
# in a lane, distance from drawn metal
LAYERS = {
    "Metal1": (8, "x", 2.0, 1.0, 5.0, None, 0.8, 0.5),
    "Metal2": (10, "y", 2.0, 1.0, 5.0, 0.6, 0.6, 0.6),
    "Metal3": (30, "x", 2.0, 1.0, 5.0, 0.8, 0.8, 0.6),
    "Metal4": (50, "y", 2.0, 1.0, 5.0, 1.2, 1.2, 0.6),
    "Metal5": (67, "x", 2.0, 1.0, 5.0, 1.2, 1.2, 0.6),
    "TopMetal1": (126, "y", 5.0, 5.0, 10.0, 3.0, 3.0, 4.9),
}

# no fill on Metal1 to Metal4 over the SRAMs, whose arrays lie on those layers
MACRO_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4"}
MACRO_KEEP_OUT = 1.0

# Metal1 lanes run along the middle of the cell rows, between the rails, so that fill lands in the
# gaps that filler cells leave.
ROW_LANE_OFFSET = 0.89


def say(text):
    print(f"{text} [{time.time() - started:.0f} s]", flush=True)


def rows(def_path):
    text = open(def_path).read(1 << 24)
    heights = sorted({int(y) for y in re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+) ", text, re.M)})
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if len(heights) < 2 or not units:
        sys.exit(f"fill: no rows or units in {def_path}")
    scale = 1.0 / float(units[1])
    return heights[0] * scale, (heights[1] - heights[0]) * scale


def flat(layer, datatypes):
    region = db.Region()
    for datatype in datatypes:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            region.insert(top.begin_shapes_rec(index))
    return region


def um(value):
    return int(round(value / layout.dbu))


def snap_up(value):
    return -(-value // GRID) * GRID


def snap_down(value):
    return value // GRID * GRID


def lanes(direction, width, pitch, origin):
    """Bands of the bar width at the pitch across the fill area, and the first coordinate of each."""
    low, high = (area.bottom, area.top) if direction == "x" else (area.left, area.right)
    starts = list(range(snap_up(origin + ((low - origin) // pitch) * pitch), high - width + 1, pitch))
    starts = [start for start in starts if start >= low]
    bands = db.Region()
    for start in starts:
        if direction == "x":
            bands.insert(db.Box(area.left, start, area.right, start + width))
        else:
            bands.insert(db.Box(start, area.bottom, start + width, area.top))
    return bands, starts


def bars(direction, width, shortest, longest, pitch, origin, bar_gap, keep_out):
    """Bars of full width along each lane, between the lane's blocked stretches."""
    bands, starts = lanes(direction, width, pitch, origin)
    blocked = [[] for _ in starts]
    for polygon in (keep_out & bands).each():
        box = polygon.bbox()
        if direction == "x":
            blocked[bisect.bisect_right(starts, box.bottom) - 1].append((box.left, box.right))
        else:
            blocked[bisect.bisect_right(starts, box.left) - 1].append((box.bottom, box.top))
    low, high = (area.left, area.right) if direction == "x" else (area.bottom, area.top)
    result = db.Region()
    for start, stretches in zip(starts, blocked):
        free_from = low
        for begin, end in sorted(stretches) + [(high, high)]:
            position = snap_up(free_from)
            limit = snap_down(begin)
            while limit - position >= shortest:
                length = min(longest, limit - position)
                if direction == "x":
                    result.insert(db.Box(position, start, position + length, start + width))
                else:
                    result.insert(db.Box(start, position, start + width, position + length))
                position = snap_up(position + length + bar_gap)
            free_from = max(free_from, end)
    return result


started = time.time()
if len(sys.argv) != 4:
    sys.exit(__doc__)
source, def_path, target = sys.argv[1:]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
GRID = um(0.005)
die = top.bbox()
row_origin, row_height = rows(def_path)
area = die.enlarged(-um(EDGE_MARGIN), -um(EDGE_MARGIN))

macros = db.Region()
for instance in top.each_inst():
    if instance.cell.child_cells() > 0 or instance.cell.name.startswith("RM_"):
        macros.insert(instance.bbox())
say(f"fill: die {die.width() * layout.dbu:.2f} um, rows at {row_origin:.2f} every {row_height:.2f} um, "
    f"{macros.count()} macros")

for name, (number, direction, width, shortest, longest, lane_gap, bar_gap, keep_out) in LAYERS.items():
    keep = flat(number, (0, 2)).sized(um(keep_out))
    if name in MACRO_LAYERS:
        keep += macros.sized(um(MACRO_KEEP_OUT))
    keep.merge()
    if lane_gap is None:
        pitch, origin = um(row_height), um(row_origin + ROW_LANE_OFFSET)
    else:
        pitch, origin = um(width + lane_gap), area.left if direction == "y" else area.bottom
    filled = bars(direction, um(width), um(shortest), um(longest), pitch, origin, um(bar_gap), keep)
    top.shapes(layout.layer(number, FILL)).insert(filled)
    say(f"{name}: {filled.count()} bars, {100.0 * filled.area() / die.area():.1f}% of the die")

options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(target, options)
say(f"fill: wrote {target}")
