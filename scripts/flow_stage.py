#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import shlex
import subprocess
import sys

import yaml

# flow stages in order, with the group of variables.yaml that each belongs to
STAGES = [
    ("1_synth", "synth"),
    ("2_1_floorplan", "floorplan"),
    ("2_2_floorplan_macro", "floorplan"),
    ("2_3_floorplan_tapcell", "floorplan"),
    ("2_4_floorplan_pdn", "floorplan"),
    ("3_1_place_gp_skip_io", "place"),
    ("3_2_place_iop", "place"),
    ("3_3_place_gp", "place"),
    ("3_4_place_resized", "place"),
    ("3_5_place_dp", "place"),
    ("4_1_cts", "cts"),
    ("5_1_grt", "grt"),
    ("5_2_route", "route"),
    ("5_3_fillcell", "route"),
    ("6_1_fill", "final"),
    ("6_report", "final"),
]

# variables that only a later stage of their group reads
LATER = {
    "MACRO_PLACEMENT_TCL": "2_2_floorplan_macro",
    "MACRO_PLACE_HALO": "2_2_floorplan_macro",
    "MACRO_BLOCKAGE_HALO": "2_2_floorplan_macro",
    "TAPCELL_TCL": "2_3_floorplan_tapcell",
    "PDN_TCL": "2_4_floorplan_pdn",
    "IO_PLACER_H": "3_2_place_iop",
    "IO_PLACER_V": "3_2_place_iop",
    "PLACE_PINS_ARGS": "3_2_place_iop",
    "FILL_CELLS": "5_3_fillcell",
    "SCAN_CHAINS_TCL": "3_3_place_gp",
    "EAST_CLUSTER_TCL": "3_3_place_gp",
    "OUT_CLK_LAG_TCL": "3_3_place_gp",
    "OUT_CLK_CHAIN_NS": "3_3_place_gp",
    "CLOCK_TREE_TOP_TCL": "4_1_cts",
    "SRAM_CLOCK_LEAD": "4_1_cts",
}
HOOKS = {
    "FLOORPLAN": "2_1_floorplan",
    "MACRO_PLACE": "2_2_floorplan_macro",
    "TAPCELL": "2_3_floorplan_tapcell",
    "PDN": "2_4_floorplan_pdn",
    "GLOBAL_PLACE_SKIP_IO": "3_1_place_gp_skip_io",
    "IO_PLACEMENT": "3_2_place_iop",
    "GLOBAL_PLACE": "3_3_place_gp",
    "RESIZE": "3_4_place_resized",
    "DETAIL_PLACE": "3_5_place_dp",
    "CTS": "4_1_cts",
    "GLOBAL_ROUTE": "5_1_grt",
    "DETAIL_ROUTE": "5_2_route",
    "FILLCELL": "5_3_fillcell",
    "DENSITY_FILL": "6_1_fill",
    "FINAL_REPORT": "6_report",
}
IGNORED = {"NUM_CORES", "WORK_HOME", "FLOW_HOME", "OBJECTS_DIR", "LOG_DIR", "REPORTS_DIR", "RESULTS_DIR"}


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_vars(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"export (\w+)=(.*)$", line.rstrip("\n"))
            if match:
                words = shlex.split(match.group(2)) if match.group(2) else [""]
                values[match.group(1)] = " ".join(words)
    return values


def stage_of(name, groups, order):
    hook = re.match(r"(PRE|POST)_(\w+)_TCL$", name)
    if hook and hook.group(2) in HOOKS:
        return HOOKS[hook.group(2)]
    if name in LATER:
        return LATER[name]
    for stage, group in order:
        if group in groups:
            return stage
    return order[0][0]


def orfs_inputs(stage, vars_file, config):
    with open(os.path.join(os.environ["FLOW_HOME"], "scripts", "variables.yaml")) as handle:
        known = yaml.safe_load(handle)
    with open(config) as handle:
        own = set(re.findall(r"^export (\w+)", handle.read(), re.M))
    lines = []
    for name, value in sorted(read_vars(vars_file).items()):
        if name in IGNORED or (name not in known and name not in own):
            continue
        groups = (known.get(name) or {}).get("stages") or []
        if stage_of(name, groups, STAGES) != stage:
            continue
        lines.append(f"{name}={value}")
        for word in value.split():
            if os.path.isfile(word):
                lines.append(f"  {word} {file_digest(word)}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("keys")
    parser.add_argument("stage")
    parser.add_argument("--after")
    parser.add_argument("--files", nargs="*", default=[])
    parser.add_argument("--orfs", nargs=2, metavar=("VARS_SH", "CONFIG"))
    parser.add_argument("--outputs", nargs="*", default=[])
    split = sys.argv.index("--") if "--" in sys.argv else len(sys.argv)
    args = parser.parse_args(sys.argv[1:split])
    command = sys.argv[split + 1:]

    lines = [f"stage {args.stage}"]
    if args.after:
        with open(os.path.join(args.keys, args.after + ".key")) as handle:
            lines.append("after " + handle.read().strip())
    for path in args.files:
        lines.append(f"{path} {file_digest(path)}")
    if args.orfs:
        lines.extend(orfs_inputs(args.stage, *args.orfs))
    # the previous stage's key stands for everything before it, so an edit restarts the flow at the
    # first stage that reads it, whatever the files' dates
    key = hashlib.sha256("\n".join(lines).encode()).hexdigest()

    os.makedirs(args.keys, exist_ok=True)
    key_file = os.path.join(args.keys, args.stage + ".key")
    with open(os.path.join(args.keys, args.stage + ".inputs"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    stored = open(key_file).read().strip() if os.path.exists(key_file) else ""
    if stored == key and all(os.path.exists(path) for path in args.outputs):
        print(f"{args.stage}: inputs unchanged, kept")
        return 0

    if os.path.exists(key_file):
        os.remove(key_file)
    print(f"{args.stage}: running")
    status = subprocess.call(command)
    missing = [path for path in args.outputs if not os.path.exists(path)]
    if status != 0 or missing:
        print(f"{args.stage}: failed (exit {status}, missing {' '.join(missing) or 'nothing'})", file=sys.stderr)
        return status or 1
    with open(key_file, "w") as handle:
        handle.write(key + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
