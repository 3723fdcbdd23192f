#!/usr/bin/env python3
"""Holds the partition's sign-off report to the GDS that the chip top merged."""
import hashlib
import json
import os
import re
import sys


def error(message):
    print(f"CORE REPORT ERROR: {message}")
    sys.exit(2)


def digest(path):
    sha = hashlib.sha256()
    try:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                sha.update(block)
    except OSError as failure:
        error(str(failure))
    return sha.hexdigest()


def main():
    if len(sys.argv) != 4:
        error("usage: tignish_core_report.py REPORT.json VIEWS/tdi_core.gds TOP_KEYS/1_synth.inputs")
    report_path, views_gds, merged_key = sys.argv[1:]
    try:
        report = json.load(open(report_path))
    except (OSError, ValueError) as failure:
        error(f"{report_path}: {failure}")
    inputs = report.get("inputs")
    if not isinstance(inputs, dict) or not inputs:
        error(f"{report_path} lists no inputs")
    faults = []

    views_digest = digest(views_gds)
    gds_inputs = {path: sha for path, sha in inputs.items() if path.endswith(".gds")}
    if len(gds_inputs) != 1:
        error(f"{report_path} names {len(gds_inputs)} GDS files, not one")
    (report_gds, report_digest), = gds_inputs.items()
    if report_digest != views_digest:
        faults.append(f"the report read {report_gds} ({report_digest[:16]}), the views hold {views_digest[:16]}")

    try:
        key = open(merged_key).read()
    except OSError as failure:
        error(str(failure))
    merged = re.findall(rf"^\s+\S*{re.escape(os.path.basename(views_gds))}\s+([0-9a-f]{{64}})\s*$", key, re.M)
    if len(merged) != 1:
        error(f"{merged_key} records {len(merged)} digests of {os.path.basename(views_gds)}, not one")
    if merged[0] != views_digest:
        faults.append(f"the top merged {merged[0][:16]}, the views now hold {views_digest[:16]}: rebuild the top")

    stale = [path for path, sha in sorted(inputs.items())
             if path.startswith("rtl/") and (not os.path.exists(path) or digest(path) != sha)]
    for path in stale:
        faults.append(f"{path} changed since the partition's sign-off run")

    for fault in faults:
        print(f"mismatch: {fault}")
    print(f"report {report_path}: verdict {report.get('verdict', 'none')}, GDS {report_digest[:16]}, "
          f"{sum(path.startswith('rtl/') for path in inputs)} RTL files, {len(faults)} mismatches")
    print("CORE REPORT FAIL" if faults else "CORE REPORT PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
