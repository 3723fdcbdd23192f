#!/usr/bin/env python3
"""Die outline of the chip top from the partition's LEF, the pad cells and the bond list."""
import argparse
import math
import re
import sys

SLOTS_PER_EDGE = 25

# Bond pad clearances (spec, Floorplan). The kit recommends 11.2 um from a pad opening to Activ inside
# the chip (Pad.d1R) and 25 um from it to the seal ring for wire bonding (Pad.dR), and both keep
# CLEARANCE_MARGIN more here. The other figures are the kit cells' own layouts: the pad cells' Activ
# begins 6.0 um inside their outer edge, the opening of bondpad_70x70 lies 2.135 um inside its
# outline, and the seal ring, at its default edge, ends 36.4 um inside the die edge.
PAD_TO_ACTIV = 11.2
PAD_TO_SEAL = 25.0
CLEARANCE_MARGIN = 3.0
IO_ACTIV_INSET = 6.0
OPENING_INSET = 2.135
SEAL_REACH = 36.4


def fail(message):
    print(f"DIE ERROR: {message}", file=sys.stderr)
    sys.exit(1)


def bond_clearance(bond_height):
    """Gap between bond pad and pad cell, and the band of bond pads and seal ring at each die edge, in
    whole microns, with the spaces from the pad opening to the pad cell's Activ and to the seal ring."""
    gap = math.ceil(PAD_TO_ACTIV + CLEARANCE_MARGIN - IO_ACTIV_INSET - OPENING_INSET)
    ring_offset = math.ceil(SEAL_REACH + PAD_TO_SEAL + CLEARANCE_MARGIN - OPENING_INSET + bond_height + gap)
    to_activ = gap + IO_ACTIV_INSET + OPENING_INSET
    to_seal = ring_offset - gap - bond_height + OPENING_INSET - SEAL_REACH
    return gap, ring_offset, to_activ, to_seal


def macro_sizes(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(str(error))
    sizes = {}
    for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
        if size:
            sizes[name] = (float(size[1]), float(size[2]))
    if not sizes:
        fail(f"{path} has no MACRO with a SIZE")
    return sizes


def bond_list_cells(path):
    """Pad cell of every lead that has one, by edge."""
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        fail(str(error))
    edges = {}
    row = None
    for line in lines:
        lead = re.match(r"^   \* - (\d+)\s*$", line)
        if lead:
            row = []
            continue
        field = re.match(r"^     - ?(.*)$", line)
        if row is not None and field:
            row.append(field[1].strip().strip("`"))
            if len(row) == 4:
                edge, _, _, cell = row
                if cell:
                    edges.setdefault(edge, []).append(cell)
                row = None
    if sorted(edges) != ["east", "north", "south", "west"]:
        fail(f"{path} gives pads on the edges {sorted(edges)}, not on all four")
    return edges


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("partition_lef")
    parser.add_argument("io_lef")
    parser.add_argument("bond_list")
    parser.add_argument("bond_lef")
    parser.add_argument("--channel", type=float, required=True, help="ring channel between pads and partition")
    parser.add_argument("--core-inset", type=float, required=True, help="core edge inside the pad cells")
    parser.add_argument("--explain", action="store_true")
    args = parser.parse_args()

    partitions = macro_sizes(args.partition_lef)
    if len(partitions) != 1:
        fail(f"{args.partition_lef} holds {len(partitions)} macros, not one")
    (partition_name, (partition_width, partition_height)), = partitions.items()
    if partition_width != partition_height:
        fail(f"{partition_name} is {partition_width} x {partition_height} um, not square")

    io = macro_sizes(args.io_lef)
    corner = io.get("sg13g2_Corner")
    fillers = [size[0] for name, size in io.items() if name.startswith("sg13g2_Filler")]
    if corner is None or not fillers:
        fail(f"{args.io_lef} has no sg13g2_Corner or no filler")
    pad_depth = corner[1]

    bonds = macro_sizes(args.bond_lef)
    if len(bonds) != 1:
        fail(f"{args.bond_lef} holds {len(bonds)} macros, not one bond pad")
    (bond_name, (bond_width, bond_height)), = bonds.items()

    gap, ring_offset, to_activ, to_seal = bond_clearance(bond_height)

    edges = bond_list_cells(args.bond_list)
    missing = sorted({cell for cells in edges.values() for cell in cells} - set(io))
    if missing:
        fail(f"bond list cells missing from {args.io_lef}: {' '.join(missing)}")
    widest = max(io[cell][0] for cells in edges.values() for cell in cells)
    fullest = max(edges, key=lambda edge: len(edges[edge]))

    # every pad keeps at least the smallest filler beside it, since some of
    # the kit's supply pads break its rules where they abut another pad.
    slot_min = math.ceil(widest + min(fillers))
    pad_row = ring_offset + pad_depth
    by_pads = 2 * pad_row + SLOTS_PER_EDGE * slot_min
    by_partition = partition_width + 2 * (args.channel + pad_row)
    edge = math.ceil(max(by_pads, by_partition))

    pitch = math.floor((edge - 2 * pad_row) / SLOTS_PER_EDGE)
    first_slot = pad_row + math.floor((edge - 2 * pad_row - SLOTS_PER_EDGE * pitch) / 2)
    core_low = pad_row + args.core_inset
    core_high = edge - core_low
    if pitch < slot_min:
        fail(f"slot pitch {pitch} um under {slot_min} um")
    if core_high - core_low < partition_width:
        fail(f"core of {core_high - core_low} um does not hold the {partition_width} um partition")

    if args.explain:
        print(f"bond pad {bond_name}: {bond_height:g} um, {gap} um outside its pad cell; opening {to_activ:.3f} um "
              f"from the pad cell's Activ ({PAD_TO_ACTIV:g} recommended), {to_seal:.3f} um from the seal ring "
              f"({PAD_TO_SEAL:g} recommended); ring offset {ring_offset} um")
        print(f"partition {partition_name}: {partition_width:.3f} um square")
        print(f"pad cells {pad_depth:g} um deep, widest {widest:g} um, smallest filler {min(fillers):g} um, "
              f"fullest edge {fullest} with {len(edges[fullest])} pads")
        print(f"set by the partition: {partition_width:.3f} + 2 x ({args.channel:g} + {pad_depth:g} + "
              f"{ring_offset:g}) = {by_partition:.3f} um")
        print(f"set by the pads: 2 x ({ring_offset:g} + {pad_depth:g}) + {SLOTS_PER_EDGE} x {slot_min} = {by_pads:.0f} um")
        print(f"die edge {edge} um ({'partition' if by_partition >= by_pads else 'pads'}), "
              f"area {edge * edge / 1e6:.4f} mm2")
        print(f"slot pitch {pitch} um, first slot at {first_slot} um, core {core_low:g} to {core_high:g} um, "
              f"ring channel {(edge - partition_width) / 2 - pad_row:.3f} um")
    else:
        print(f"{edge} {core_low:g} {core_high:g} {pitch} {first_slot:g} {ring_offset} {gap}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
