#!/usr/bin/env python3
"""Counts the markers of a KLayout report database by category."""
import collections
import sys
import xml.etree.ElementTree as ElementTree


def main():
    if len(sys.argv) < 2 or (len(sys.argv) > 2 and sys.argv[2] != "--left-to-chip"):
        print("usage: lyrdb_summary.py REPORT.lyrdb [--left-to-chip RULE ...]")
        return 2
    left = set(sys.argv[3:])
    try:
        root = ElementTree.parse(sys.argv[1]).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"REPORT ERROR: {error}")
        return 2
    if root.tag != "report-database" or root.find("categories") is None:
        print(f"REPORT ERROR: {sys.argv[1]} is no KLayout report database")
        return 2
    counts = collections.Counter(item.findtext("category", "").strip("'") for item in root.iter("item"))
    for category, count in sorted(counts.items()):
        print(f"{category}: {count}" + (", judged on the chip" if category in left else ""))
    total = sum(count for category, count in counts.items() if category not in left)
    print(f"{total} markers in {len(counts)} categories")
    print("REPORT FAIL" if total else "REPORT PASS")
    return 1 if total else 0


if __name__ == "__main__":
    sys.exit(main())
