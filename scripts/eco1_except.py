#!/usr/bin/env python3
"""Writes the cells that the ECO patch removed into the frozen exceptions of a sign-off configuration.

The list sits between the line 'except = [' that follows the marker comment and its closing ']', and
is replaced in place; with --check the configuration is only compared with the patch's list.
"""
import argparse
import re
import sys

MARKER = "# the old cones' cells that the patch removed, written by scripts/eco1_except.py"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config")
    parser.add_argument("removed", help="the patch's list of removed cells, one 'NAME MASTER' a line")
    parser.add_argument("--keep", nargs="*", default=[], help="entries that stay ahead of the removed cells")
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()

    names = sorted(line.split()[0] for line in open(args.removed) if line.strip())
    if not names:
        sys.exit(f"ECO EXCEPT FAIL: {args.removed} lists no cell")
    text = open(args.config).read()
    pattern = re.compile(re.escape(MARKER) + r"\nexcept = \[\n((?:.*\n)*?)\]")
    match = pattern.search(text)
    if not match:
        sys.exit(f"ECO EXCEPT FAIL: {args.config} has no exception list after the marker")
    entries = [f'    "{name}",' for name in args.keep + names]
    block = MARKER + "\nexcept = [\n" + "".join(entry + "\n" for entry in entries) + "]"
    if args.check:
        if match.group(0) != block:
            listed = set(re.findall(r'"([^"]+)"', match.group(1)))
            wanted = set(args.keep + names)
            print(f"ECO EXCEPT FAIL: {len(wanted - listed)} removed cells not listed, "
                  f"{len(listed - wanted)} listed but not removed", file=sys.stderr)
            sys.exit(1)
        print(f"ECO EXCEPT PASS: {len(names)} removed cells listed")
        return
    open(args.config, "w").write(text[:match.start()] + block + text[match.end():])
    print(f"eco1-except: {len(names)} removed cells written to {args.config}")


if __name__ == "__main__":
    main()
