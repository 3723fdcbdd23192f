#!/usr/bin/env python3
import os
import re
import sys


def number(path):
    text = open(path).read() if os.path.exists(path) else ""
    match = re.search(r"(-?\d+\.\d+)", text)
    if not match:
        sys.exit(f"no figure in {path}")
    return float(match.group(1))


folder, modes = sys.argv[1], sys.argv[2:]
print(f"{'mode':6} {'corner':6} {'setup WNS':>10} {'setup TNS':>10} {'hold WNS':>10} {'hold TNS':>10}")
for mode in modes:
    for corner in ("slow", "fast"):
        base = os.path.join(folder, f"{mode}.{corner}")
        figures = [number(f"{base}.{kind}") for kind in ("setup_wns", "setup_tns", "hold_wns", "hold_tns")]
        print(f"{mode:6} {corner:6} " + " ".join(f"{value:10.3f}" for value in figures))
