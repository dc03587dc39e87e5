#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import default_lefs, parse_statement, read_lef_sizes, read_settings  # noqa: E402

ROW = re.compile(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \w+ DO (\d+) BY (\d+) STEP (\d+) (\d+)\s*;")
EXCLUDED = (("fill", "FILLER"), ("decap", "DECAP"), ("tap", "TAPCELL"))


class LayoutError(Exception):
    pass


def read_layout(path):
    design = {"components": {}, "rows": []}
    declared = None
    statement = ""
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words:
                continue
            if declared is None:
                if words[0] == "UNITS":
                    design["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    if len(numbers) != 4:
                        raise LayoutError(f"{path}:{number}: DIEAREA is not a rectangle")
                    design["die"] = tuple(numbers)
                elif words[0] == "ROW":
                    match = ROW.match(line.strip())
                    if not match or int(match.group(4)) != 1:
                        raise LayoutError(f"{path}:{number}: unparsed row: {line.strip()}")
                    x, y, sites, _, step, _ = (int(value) for value in match.groups())
                    design["rows"].append((x, y, sites, step))
                elif words[0] == "COMPONENTS":
                    declared = int(words[1])
                continue
            if words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                break
            statement += " " + line.strip()
            if statement.rstrip().endswith(";"):
                text = statement.strip()
                statement = ""
                if not text.startswith("- ") or len(text.split()) < 4:
                    raise LayoutError(f"{path}:{number}: unparsed component: {text[:80]}")
                parse_statement(design, "COMPONENTS", text)
        else:
            raise LayoutError(f"{path}: no COMPONENTS section" if declared is None
                              else f"{path}: COMPONENTS section not closed")
    for key, name in (("dbu", "UNITS"), ("die", "DIEAREA")):
        if key not in design:
            raise LayoutError(f"{path}: no {name} before the components")
    if not design["rows"]:
        raise LayoutError(f"{path}: no rows")
    if len(design["components"]) != declared:
        raise LayoutError(f"{path}: {len(design['components'])} components read, {declared} declared")
    return design


def core_box(design):
    rows = design["rows"]
    heights = sorted({row[1] for row in rows})
    if len(heights) < 2:
        raise LayoutError("fewer than two row heights, so the row pitch is unknown")
    row_height = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    box = (min(row[0] for row in rows), heights[0],
           max(row[0] + row[2] * row[3] for row in rows), heights[-1] + row_height)
    row_area = sum(row[2] * row[3] for row in rows) * row_height
    return box, row_area


def excluded_kind(master):
    for kind, prefix in EXCLUDED:
        if master.startswith(prefix):
            return kind
    return None


def classify(design, sizes, macro_names):
    dbu = design["dbu"]
    counts = {"cells": 0, "macros": 0, "fill": 0, "decap": 0, "tap": 0}
    areas = dict.fromkeys(counts, 0.0)
    unknown = sorted({component["master"] for component in design["components"].values()
                      if component["master"] not in sizes})
    if unknown:
        raise LayoutError(f"{len(unknown)} masters not in the LEFs, such as {unknown[0]}")
    for component in design["components"].values():
        master = component["master"]
        kind = "macros" if master in macro_names else excluded_kind(master) or "cells"
        width, height = sizes[master]
        counts[kind] += 1
        areas[kind] += round(width * dbu) * round(height * dbu) / dbu ** 2
    if not counts["cells"]:
        raise LayoutError("no standard cells")
    return counts, areas


def main():
    parser = argparse.ArgumentParser(description="Utilization of a layout: standard cells and macros over "
                                     "the core, which is the bounding box of the rows.")
    parser.add_argument("--def", dest="def_file", required=True, help="floorplanned, placed or routed DEF")
    parser.add_argument("--config", required=True, help="the flow's design settings, for the LEFs and macros")
    parser.add_argument("--lef", action="append", help="cell and macro LEF; derived from the settings if left out")
    parser.add_argument("--ceiling", type=float, required=True, help="highest utilization that passes, in percent")
    arguments = parser.parse_args()

    try:
        settings = read_settings(arguments.config)
        macro_names = set(settings.get("MACRO_NAMES", "").split())
        if not macro_names:
            raise LayoutError(f"{arguments.config}: no MACRO_NAMES")
        sizes = read_lef_sizes(arguments.lef or default_lefs(settings))
        design = read_layout(arguments.def_file)
        core, row_area = core_box(design)
        counts, areas = classify(design, sizes, macro_names)
    except (OSError, KeyError, ValueError, IndexError, LayoutError) as error:
        print(f"FAIL utilization: inputs could not be read: {error}")
        return 1

    dbu = design["dbu"]
    die = design["die"]
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu ** 2
    margins = [(core[0] - die[0]) / dbu, (core[1] - die[1]) / dbu, (die[2] - core[2]) / dbu, (die[3] - core[3]) / dbu]
    utilization = 100.0 * (areas["cells"] + areas["macros"]) / core_area
    print(f"Utilization of {arguments.def_file}")
    inset = (f"{margins[0]:.3f} um" if len(set(margins)) == 1
             else "west {:.3f}, south {:.3f}, east {:.3f}, north {:.3f} um".format(*margins))
    print(f"core {(core[2] - core[0]) / dbu:.3f} x {(core[3] - core[1]) / dbu:.3f} um ({core_area:.1f} um2), "
          f"the bounding box of the rows, inset {inset} from the DIEAREA; the rows cover {row_area / dbu ** 2:.1f} um2")
    print(f"standard cells {counts['cells']} with {areas['cells']:.1f} um2, "
          f"macros {counts['macros']} with {areas['macros']:.1f} um2")
    print("left out: " + ", ".join(f"{kind} {counts[kind]} with {areas[kind]:.1f} um2"
                                   for kind in ("fill", "decap", "tap")))
    print(f"utilization {utilization:.2f}% (cells {100.0 * areas['cells'] / core_area:.2f}%, "
          f"macros {100.0 * areas['macros'] / core_area:.2f}%)")
    passed = utilization <= arguments.ceiling
    limit = f"{'under' if passed else 'above'} the ceiling {arguments.ceiling:g}"
    print(f"{'PASS' if passed else 'FAIL'} utilization: {utilization:.2f}%, {limit}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
