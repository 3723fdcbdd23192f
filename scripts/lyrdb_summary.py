#!/usr/bin/env python3
"""Counts the markers of a KLayout report database by category.

Exits 1 when there is a marker, and 2 when the file cannot be read.
"""
import collections
import sys
import xml.etree.ElementTree as ElementTree


def main():
    if len(sys.argv) != 2:
        print("usage: lyrdb_summary.py REPORT.lyrdb")
        return 2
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
        print(f"{category}: {count}")
    total = sum(counts.values())
    print(f"{total} markers in {len(counts)} categories")
    print("REPORT FAIL" if total else "REPORT PASS")
    return 1 if total else 0


if __name__ == "__main__":
    sys.exit(main())
