#!/usr/bin/env python3
"""Setup and hold slack at the sort port, against the forwarded out_clk, from sign-off's reports."""
import argparse
import os
import re
import sys

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
ENDPOINT = re.compile(r"^Endpoint: (\S+) \(output port clocked by out_clk\)")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")


def worst_slack(path):
    if not os.path.isfile(path):
        sys.exit(f"sort port: no report {path}")
    worst = None
    port = None
    endpoint = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("Startpoint:"):
                endpoint = None
            match = ENDPOINT.match(line)
            if match:
                endpoint = match.group(1)
            match = SLACK.match(line)
            if match and endpoint:
                value = float(match.group(1))
                if worst is None or value < worst:
                    worst, port = value, endpoint
                endpoint = None
    if worst is None:
        sys.exit(f"sort port: no path to a port clocked by out_clk in {path}")
    return worst, port


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("timing", nargs="+", help="a level's sign-off timing folder, LEVEL=PATH")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--min-slack", type=float, required=True)
    args = parser.parse_args()

    failed = []
    print(f"{'level':10} {'corner':18} {'setup':>8} {'hold':>8}  worst ports")
    for entry in args.timing:
        level, _, folder = entry.partition("=")
        if not folder:
            sys.exit(f"sort port: expected LEVEL=PATH, got {entry}")
        for corner in CORNERS:
            base = os.path.join(folder, args.mode, corner)
            setup, setup_port = worst_slack(os.path.join(base, "setup.rpt"))
            hold, hold_port = worst_slack(os.path.join(base, "hold.rpt"))
            print(f"{level:10} {corner:18} {setup:8.3f} {hold:8.3f}  {setup_port}, {hold_port}")
            for kind, value in (("setup", setup), ("hold", hold)):
                if value < args.min_slack:
                    failed.append(f"{level} {corner} {kind} {value:.3f} ns")
    if failed:
        sys.exit(f"sort port: under {args.min_slack} ns: " + ", ".join(failed))
    print(f"sort port: setup and hold at least {args.min_slack} ns at every corner")


if __name__ == "__main__":
    main()
