#!/usr/bin/env python3
"""Holds the bond list to the pad ring of a final DEF, and each bond pad to its pad cell."""
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from tignish_die import bond_clearance  # noqa: E402

SLOTS = 25
EDGES = ("west", "south", "east", "north")
FIRST_LEAD = {"west": 1, "south": 26, "east": 51, "north": 76}
SUPPLIES = {"VDD", "VSS", "IOVDD", "IOVSS"}
# the metals of the pad pins and the bond pads, each of which carries the bridge between them, for a
# signal only up to the top routing layer
SIGNAL_BRIDGE_LAYERS = ("Metal2", "Metal3", "Metal4", "Metal5")
SUPPLY_BRIDGE_LAYERS = SIGNAL_BRIDGE_LAYERS + ("TopMetal1", "TopMetal2")
SLACK = 0.001


def error(message):
    print(f"BOND LIST ERROR: {message}")
    sys.exit(2)


def read(path):
    try:
        return open(path).read()
    except OSError as failure:
        error(str(failure))


def bond_list(path):
    leads = {}
    row = None
    for line in read(path).split("\n"):
        lead = re.match(r"^   \* - (\d+)\s*$", line)
        if lead:
            row = [int(lead[1])]
            continue
        field = re.match(r"^     - ?(.*)$", line)
        if row is not None and field:
            row.append(field[1].strip().strip("`"))
            if len(row) == 5:
                number, edge, signal, instance, cell = row
                if edge not in EDGES:
                    error(f"lead {number}: unknown edge '{edge}'")
                if number in leads:
                    error(f"lead {number} is listed twice")
                leads[number] = {"edge": edge, "signal": signal, "instance": instance, "cell": cell}
                row = None
    if sorted(leads) != list(range(1, 4 * SLOTS + 1)):
        error(f"{path} gives {len(leads)} leads, not 1 to {4 * SLOTS}")
    for number, lead in leads.items():
        if bool(lead["instance"]) != bool(lead["cell"]) or (lead["signal"] == "NC") != (not lead["instance"]):
            error(f"lead {number}: signal, instance and cell do not agree")
    return leads


def macro_sizes(path, needed="sg13g2_Corner"):
    sizes = {}
    for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", read(path), re.M | re.S):
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
        if size:
            sizes[name] = (float(size[1]), float(size[2]))
    if needed and needed not in sizes:
        error(f"{path} has no {needed}")
    return sizes


def read_def(path):
    text = read(path)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    pins = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S)
    special = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not (units and die and components and pins and special):
        error(f"{path} lacks UNITS, DIEAREA, COMPONENTS, PINS or SPECIALNETS")
    scale = float(units[1])
    die = [int(value) / scale for value in die.groups()]

    placed = {}
    for statement in components[1].split(";"):
        if not statement.strip():
            continue
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)$", statement, re.S)
        if not match:
            error(f"unparsed component: {statement.strip()[:80]}")
        where = re.search(r"\+\s*(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match[3])
        if where:
            placed[match[1]] = (match[2], int(where[1]) / scale, int(where[2]) / scale, where[3])

    ports = {}
    for statement in pins[1].split(";"):
        if not statement.strip():
            continue
        name = re.match(r"\s*-\s+(\S+)\s+\+\s*NET\s+(\S+)", statement)
        if not name:
            error(f"unparsed pin: {statement.strip()[:80]}")
        for body in re.split(r"\+\s*PORT\b", statement):
            layer = re.search(r"\+\s*LAYER\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
            where = re.search(r"\+\s*(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+N\b", body)
            if layer and where:
                x1, y1, x2, y2 = (int(value) for value in layer.groups())
                x, y = int(where[1]), int(where[2])
                ports.setdefault(name[2], []).append(((x + x1) / scale, (y + y1) / scale, (x + x2) / scale, (y + y2) / scale))
            elif layer or where:
                error(f"pin {name[1]}: a port with a rotated or missing placement is not read")
    # straight special wires by net and layer, with flush ends
    wiring = {}
    for statement in special[1].split(";"):
        name = re.match(r"\s*-\s+(\S+)", statement)
        if not name:
            continue
        for layer, width, x1, y1, x2, y2 in re.findall(
                r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)(?:\s+\+\s*SHAPE\s+\S+)?\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)",
                statement):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            half = int(width) / 2.0
            x1, y1, x2, y2 = (int(value) for value in (x1, y1, x2, y2))
            if y1 == y2:
                box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
            elif x1 == x2:
                box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
            else:
                continue
            wiring.setdefault((name[1], layer), []).append(tuple(value / scale for value in box))
    return die, placed, ports, wiring


def box_of(master, x, y, orient, sizes):
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def inside(inner, outer, slack=0.001):
    return (inner[0] >= outer[0] - slack and inner[1] >= outer[1] - slack and
            inner[2] <= outer[2] + slack and inner[3] <= outer[3] + slack)


def bond_pad_faults(instance, box, edge, net, placed, wiring, bond_name, bond_width, bond_height, gap):
    """The bond pad stands the gap outside the pad cell's outer edge, centred on it, and a bridge on
    each pad metal of the pad's net spans the gap across the bond pad's width."""
    name = f"IO_BOND_{instance}"
    if name not in placed or placed[name][0] != bond_name:
        return [f"no {bond_name} {name}"]
    _, x, y, orient = placed[name]
    width, height = (bond_height, bond_width) if orient in ("E", "W", "FE", "FW") else (bond_width, bond_height)
    found = (x, y, x + width, y + height)
    middle_x, middle_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    expected, span = {
        "west": ((box[0] - gap - bond_height, middle_y - bond_width / 2, box[0] - gap, middle_y + bond_width / 2),
                 (box[0] - gap, middle_y - bond_width / 2, box[0], middle_y + bond_width / 2)),
        "east": ((box[2] + gap, middle_y - bond_width / 2, box[2] + gap + bond_height, middle_y + bond_width / 2),
                 (box[2], middle_y - bond_width / 2, box[2] + gap, middle_y + bond_width / 2)),
        "south": ((middle_x - bond_width / 2, box[1] - gap - bond_height, middle_x + bond_width / 2, box[1] - gap),
                  (middle_x - bond_width / 2, box[1] - gap, middle_x + bond_width / 2, box[1])),
        "north": ((middle_x - bond_width / 2, box[3] + gap, middle_x + bond_width / 2, box[3] + gap + bond_height),
                  (middle_x - bond_width / 2, box[3], middle_x + bond_width / 2, box[3] + gap)),
    }[edge]
    if any(abs(a - b) > SLACK for a, b in zip(found, expected)):
        return [f"{name} at {found}, not {gap} um outside {instance} at {expected}"]
    layers = SUPPLY_BRIDGE_LAYERS if net in SUPPLIES else SIGNAL_BRIDGE_LAYERS
    faults = [f"no {layer} bridge of {net} from {name} to {instance}" for layer in layers
              if not any(inside(span, shape) for shape in wiring.get((net, layer), []))]
    if net not in SUPPLIES:
        faults += [f"{layer} bridge of {net}, above the signal layers" for layer in SUPPLY_BRIDGE_LAYERS[len(layers):]
                   if any(inside(span, shape) for shape in wiring.get((net, layer), []))]
    return faults


def main():
    if len(sys.argv) != 5:
        error("usage: check_bond_list.py BOND_LIST.rst IO.lef BOND_PAD.lef FINAL.def")
    leads = bond_list(sys.argv[1])
    sizes = macro_sizes(sys.argv[2])
    bonds = {name: size for name, size in macro_sizes(sys.argv[3], "").items()}
    if len(bonds) != 1:
        error(f"{sys.argv[3]} holds {len(bonds)} macros, not one bond pad")
    (bond_name, (bond_width, bond_height)), = bonds.items()
    gap = bond_clearance(bond_height)[0]
    die, placed, ports, wiring = read_def(sys.argv[4])
    faults = []

    # pad rows from the corner cells
    corners = [box_of(*place, sizes) for place in placed.values() if place[0] == "sg13g2_Corner"]
    if len(corners) != 4:
        error(f"{len(corners)} corner cells in the DEF, not 4")
    row_low = min(box[2] for box in corners)
    row_high = max(box[0] for box in corners)
    offset = min(box[0] for box in corners) - die[0]
    depth = sizes["sg13g2_Corner"][1]
    pitch = int((row_high - row_low) // SLOTS)
    first_slot = row_low + (row_high - row_low - SLOTS * pitch) // 2

    def edge_and_lead(box):
        rows = {
            "west": box[0] >= die[0] + offset - 0.001 and box[2] <= die[0] + offset + depth + 0.001,
            "east": box[2] <= die[2] - offset + 0.001 and box[0] >= die[2] - offset - depth - 0.001,
            "south": box[1] >= die[1] + offset - 0.001 and box[3] <= die[1] + offset + depth + 0.001,
            "north": box[3] <= die[3] - offset + 0.001 and box[1] >= die[3] - offset - depth - 0.001,
        }
        edges = [edge for edge, hit in rows.items() if hit]
        if len(edges) != 1:
            return None, None, None
        edge = edges[0]
        along = (box[1] + box[3]) / 2 if edge in ("west", "east") else (box[0] + box[2]) / 2
        slot = (along - first_slot) / pitch - 0.5
        index = round(slot)
        if abs(slot - index) * pitch > 1.0 or not 0 <= index < SLOTS:
            return edge, None, along
        # leads run counter-clockwise: down the west edge, east along the south, up the east, west along the north
        step = index if edge in ("south", "east") else SLOTS - 1 - index
        return edge, FIRST_LEAD[edge] + step, along

    # every listed pad: cell, edge, lead, port
    seen = set()
    found_order = {edge: [] for edge in EDGES}
    for number in sorted(leads):
        lead = leads[number]
        instance = lead["instance"]
        if not instance:
            continue
        seen.add(instance)
        if instance not in placed:
            faults.append(f"lead {number}: {instance} is not placed in the DEF")
            continue
        master, x, y, orient = placed[instance]
        if master != lead["cell"]:
            faults.append(f"lead {number}: {instance} is {master}, the bond list says {lead['cell']}")
        if master not in sizes:
            faults.append(f"lead {number}: {master} is not in the I/O LEF")
            continue
        box = box_of(master, x, y, orient, sizes)
        edge, placed_lead, along = edge_and_lead(box)
        if edge is None:
            faults.append(f"lead {number}: {instance} at ({x:g}, {y:g}) stands in no pad row")
            continue
        found_order[edge].append((along, instance))
        if edge != lead["edge"]:
            faults.append(f"lead {number}: {instance} stands on the {edge} edge, the bond list says {lead['edge']}")
        if placed_lead is None:
            faults.append(f"lead {number}: {instance} at ({x:g}, {y:g}) is off the {pitch} um slot grid")
        elif placed_lead != number:
            faults.append(f"lead {number}: {instance} stands at lead {placed_lead}")

        signal = lead["signal"]
        if signal in SUPPLIES:
            # supply ports sit on the bond pads, between the pad cell and the die edge
            outward = {"west": (die[0], box[1], box[2], box[3]), "east": (box[0], box[1], die[2], box[3]),
                       "south": (box[0], die[1], box[2], box[3]), "north": (box[0], box[1], box[2], die[3])}[edge]
            if not any(inside(port, outward) for port in ports.get(signal, [])):
                faults.append(f"lead {number}: no {signal} port on {instance} or its bond pad")
        elif not any(inside(port, box) for port in ports.get(signal, [])):
            faults.append(f"lead {number}: the port {signal} does not lie on {instance}")
        faults.extend(f"lead {number}: {fault}" for fault in bond_pad_faults(
            instance, box, edge, signal, placed, wiring, bond_name, bond_width, bond_height, gap))

    # order along each edge, in the direction of the lead numbers
    for edge in EDGES:
        reverse = edge in ("west", "north")
        placed_order = [instance for _, instance in sorted(found_order[edge], reverse=reverse)]
        listed_order = [leads[number]["instance"] for number in sorted(leads)
                        if leads[number]["edge"] == edge and leads[number]["instance"] in placed_order]
        if placed_order != listed_order:
            first = next(i for i, (a, b) in enumerate(zip(placed_order, listed_order)) if a != b)
            faults.append(f"{edge} edge: pad {first + 1} in lead order is {placed_order[first]}, the bond list has {listed_order[first]}")

    # no pad without a lead
    for instance, (master, *_) in sorted(placed.items()):
        if master.startswith("sg13g2_IOPad") and instance not in seen:
            faults.append(f"{instance} ({master}) has no lead in the bond list")

    for fault in faults:
        print(f"mismatch: {fault}")
    pads = sum(1 for lead in leads.values() if lead["instance"])
    print(f"{pads} pads of {len(leads)} leads, slot pitch {pitch} um from {first_slot:g} um, "
          f"bond pads {gap} um outside with bridges, {len(faults)} mismatches")
    print("BOND LIST FAIL" if faults else "BOND LIST PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
