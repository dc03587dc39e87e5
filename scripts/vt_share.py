#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_settings  # noqa: E402
from utilization import LayoutError, excluded_kind, read_layout  # noqa: E402

FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")
NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells among the standard cells of a layout, "
                                     "fill, decap and tap cells left out.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--config", required=True, help="the flow's design settings, for the macro names")
    parser.add_argument("--limit", type=float, default=28.0, help="highest SLVT share that passes, in percent")
    arguments = parser.parse_args()

    try:
        macro_names = set(read_settings(arguments.config).get("MACRO_NAMES", "").split())
        if not macro_names:
            raise LayoutError(f"{arguments.config}: no MACRO_NAMES")
        design = read_layout(arguments.def_file)
    except (OSError, ValueError, IndexError, LayoutError) as error:
        print(f"FAIL SLVT share: inputs could not be read: {error}")
        return 1

    counts = dict.fromkeys(NAMES.values(), 0)
    left_out = {"fill": 0, "decap": 0, "tap": 0, "macros": 0}
    strange = set()
    for component in design["components"].values():
        master = component["master"]
        kind = "macros" if master in macro_names else excluded_kind(master)
        if kind:
            left_out[kind] += 1
            continue
        flavour = FLAVOUR.search(master)
        if flavour:
            counts[NAMES[flavour.group(1)]] += 1
        else:
            strange.add(master)
    if strange:
        print(f"FAIL SLVT share: {len(strange)} masters of no known threshold flavour, "
              f"such as {sorted(strange)[0]}")
        return 1
    total = sum(counts.values())
    if not total:
        print("FAIL SLVT share: no standard cells")
        return 1

    share = 100.0 * counts["SLVT"] / total
    passed = share <= arguments.limit
    print(f"Threshold flavours of {arguments.def_file}")
    print(f"standard cells {total}: " + ", ".join(f"{name} {count} ({100.0 * count / total:.2f}%)"
                                                 for name, count in counts.items()))
    print("left out: " + ", ".join(f"{kind} {count}" for kind, count in left_out.items()))
    print(f"{'PASS' if passed else 'FAIL'} SLVT share: {share:.2f}%, limit {arguments.limit:g}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
