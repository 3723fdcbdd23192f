import argparse
import json
import math
import sys

# the die's 3% static drop, shared out as the specification's section Power grid gives it
PARTITION_LIMIT = 2.0
TOP_LIMIT = 1.0
SUM_LIMIT = 3.0

parser = argparse.ArgumentParser()
parser.add_argument("partition_report")
parser.add_argument("top_report")
args = parser.parse_args()

failures = 0


def fail(text):
    global failures
    failures += 1
    print(f"FAIL {text}")


def drop(path, top):
    try:
        with open(path) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        fail(f"{path}: {error}")
        return None
    if not isinstance(report, dict):
        fail(f"{path}: not a sign-off report")
        return None
    if report.get("top") != top:
        fail(f"{path} is the report of {report.get('top')}, not {top}")
    value = report.get("figures", {}).get("ir_drop_pct") if isinstance(report.get("figures"), dict) else None
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        fail(f"{path} has no figure ir_drop_pct")
        return None
    return float(value)


partition = drop(args.partition_report, "tdi_core")
top = drop(args.top_report, "tignish")
for level, value, limit in (("partition", partition, PARTITION_LIMIT), ("top", top, TOP_LIMIT)):
    if value is None:
        continue
    if value > limit:
        fail(f"{level} drop {value:.3f}% is over {limit}%")
    else:
        print(f"pass {level} drop {value:.3f}% within {limit}%")
if partition is not None and top is not None:
    if partition + top > SUM_LIMIT:
        fail(f"partition and top drops add to {partition + top:.3f}%, over {SUM_LIMIT}%")
    else:
        print(f"pass partition and top drops add to {partition + top:.3f}%, within {SUM_LIMIT}%")

if failures:
    print(f"IR SPLIT CHECK FAILED: {failures}")
    sys.exit(1)
print("IR SPLIT CHECK PASSED")
