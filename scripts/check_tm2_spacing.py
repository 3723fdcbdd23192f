#!/usr/bin/env python3
"""TopMetal2 lines wider than 5 um keep 5 um apart where they run side by side over 50 um."""
import re
import sys

LAYER = "TopMetal2"
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


def fail(message):
    print(f"TM2 SPACING ERROR: {message}")
    sys.exit(2)


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(str(error))
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        fail(f"{path} has no UNITS DISTANCE MICRONS line")
    scale = float(units[1])
    section = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not section:
        fail(f"{path} has no SPECIALNETS section")
    shapes = []
    for statement in section[1].split(";"):
        name = re.match(r"\s*-\s+(\S+)", statement)
        if not name:
            if statement.strip():
                fail(f"unparsed special net statement: {statement.strip()[:80]}")
            continue
        net = name[1]
        for kind, body in re.findall(r"(?:\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)|NEW)\s+(\S+)\s+(.*?)(?=\s+NEW\s|\+\s*(?:ROUTED|FIXED|COVER|USE|SOURCE|WEIGHT)\b|$)",
                                     statement, re.S):
            if kind != LAYER:
                continue
            width = re.match(r"\s*(\d+)", body)
            if not width:
                fail(f"{net}: unparsed {LAYER} path: {body.strip()[:80]}")
            half = int(width[1]) / 2.0
            points, last = [], None
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", body):
                x = last[0] if x == "*" else float(x)
                y = last[1] if y == "*" else float(y)
                points.append((x, y))
                last = (x, y)
            if len(points) == 1:
                continue
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                if x1 != x2 and y1 != y2:
                    fail(f"{net}: diagonal {LAYER} segment")
                if y1 == y2:
                    box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
                else:
                    box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
                shapes.append((net, tuple(value / scale for value in box)))
        for box in re.findall(rf"\+\s*RECT\s+{LAYER}\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", statement):
            x1, y1, x2, y2 = (float(value) / scale for value in box)
            shapes.append((net, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
        if re.search(rf"\+\s*POLYGON\s+{LAYER}\b", statement):
            fail(f"{net}: {LAYER} polygons are not read")
    if not shapes:
        fail(f"{path} has no {LAYER} special wiring")
    return shapes


def touching(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def groups(shapes):
    """Shapes of one net that touch form one line, whose own parts are not compared."""
    parent = list(range(len(shapes)))

    def root(i):
        while parent[i] != i:
            parent[i] = parent[parent[i]]
            i = parent[i]
        return i

    for i, (net_a, box_a) in enumerate(shapes):
        for j in range(i + 1, len(shapes)):
            net_b, box_b = shapes[j]
            if net_a == net_b and touching(box_a, box_b):
                parent[root(i)] = root(j)
    return [root(i) for i in range(len(shapes))]


def violations(shapes):
    owner = groups(shapes)
    found = []
    for i, (net_a, a) in enumerate(shapes):
        for j in range(i + 1, len(shapes)):
            net_b, b = shapes[j]
            if owner[i] == owner[j]:
                continue
            if touching(a, b):
                if net_a != net_b:
                    found.append(f"short between {net_a} and {net_b} at {a} and {b}")
                continue
            wide = min(a[2] - a[0], a[3] - a[1]) > WIDE_UM or min(b[2] - b[0], b[3] - b[1]) > WIDE_UM
            if not wide:
                continue
            run_x = min(a[2], b[2]) - max(a[0], b[0])
            run_y = min(a[3], b[3]) - max(a[1], b[1])
            if run_x > RUN_UM and run_y < 0 and -run_y < SPACE_UM:
                found.append(f"{net_a} and {net_b}: {-run_y:.3f} um apart along {run_x:.1f} um, at y {max(a[1], b[1]):.3f}")
            if run_y > RUN_UM and run_x < 0 and -run_x < SPACE_UM:
                found.append(f"{net_a} and {net_b}: {-run_x:.3f} um apart along {run_y:.1f} um, at x {max(a[0], b[0]):.3f}")
    return found


def main():
    if len(sys.argv) != 2:
        fail("usage: check_tm2_spacing.py DESIGN.def")
    shapes = read_def(sys.argv[1])
    found = violations(shapes)
    for line in found:
        print(f"violation: {line}")
    wide = sum(min(box[2] - box[0], box[3] - box[1]) > WIDE_UM for _, box in shapes)
    print(f"{len(shapes)} {LAYER} shapes, {wide} wider than {WIDE_UM:g} um, {len(found)} violations")
    print("TM2 SPACING FAIL" if found else "TM2 SPACING PASS")
    sys.exit(1 if found else 0)


if __name__ == "__main__":
    main()
