#!/usr/bin/env python3
import re
import sys
from collections import Counter

cells = Counter()
area_free = Counter()
pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
for line in open(sys.argv[1]):
    match = pattern.match(line)
    if not match or match.group(1) in ("module", "input", "output", "wire", "inout"):
        continue
    master, name = match.groups()
    name = name.lstrip("\\")
    owner = name.split(".")[0] if "." in name else "(top)"
    owner = re.sub(r"\[\d+\]$", "[*]", owner)
    cells[owner] += 1
    if re.match(r"sg13g2_(buf|inv)_", master):
        area_free[owner] += 1

print(f"{'instance':24} {'cells':>8} {'of them buffers/inverters':>26}")
for owner, count in sorted(cells.items(), key=lambda item: -item[1]):
    print(f"{owner:24} {count:8} {area_free[owner]:26}")
print(f"{'total':24} {sum(cells.values()):8} {sum(area_free.values()):26}")
