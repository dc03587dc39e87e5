#!/usr/bin/env python3
import argparse
import os
import re
import sys

MOVED = "lane0_in_valid"
REMOVED = "ahb_hsel"
SWAPPED = ("lane2_in_data[5]", "lane2_in_data[4]")
SHIFT_UM = 1.0


def main():
    parser = argparse.ArgumentParser(description="Broken copies of the block abstract and its pin order.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # ABSTRACT
    # One pin moved 1 um into the block, away from the edge, and another taken out.
    text = open(args.lef).read()
    block = re.compile(r"^[ \t]*PIN[ \t]+{name}[ \t]*\n.*?^[ \t]*END[ \t]+{name}[ \t]*\n")
    moved = block.pattern.format(name=re.escape(MOVED))
    found = re.search(moved, text, re.M | re.S)
    if not found:
        sys.exit(f"break_views: no pin {MOVED} in {args.lef}")

    def shift(match):
        x1, y1, x2, y2 = map(float, match.groups())
        return f"RECT  {x1 + SHIFT_UM:g} {y1:g} {x2 + SHIFT_UM:g} {y2:g} ;"

    edited = re.sub(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", shift, found[0])
    text = text[:found.start()] + edited + text[found.end():]
    text, count = re.subn(block.pattern.format(name=re.escape(REMOVED)), "", text, flags=re.M | re.S)
    if count != 1:
        sys.exit(f"break_views: no pin {REMOVED} in {args.lef}")
    with open(os.path.join(args.out, os.path.basename(args.lef)), "w") as out:
        out.write(text)

    # PIN ORDER
    # Two neighbouring rows change places, each with its order number.
    lines = open(args.pins).read().splitlines(keepends=True)
    rows = [index for index, line in enumerate(lines) if line.split(",")[0] in SWAPPED]
    if len(rows) != 2:
        sys.exit(f"break_views: rows {' and '.join(SWAPPED)} not found in {args.pins}")
    first, second = rows
    lines[first], lines[second] = lines[second], lines[first]
    with open(os.path.join(args.out, os.path.basename(args.pins)), "w") as out:
        out.writelines(lines)
    print(f"break_views: {MOVED} moved {SHIFT_UM} um east, {REMOVED} removed, rows {' and '.join(SWAPPED)} swapped")


if __name__ == "__main__":
    main()
