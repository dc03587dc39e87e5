#!/usr/bin/env python3
import argparse
import re
import sys

BEGIN = "# REMOVED CELLS (written by scripts/eco_frozen_except.py from the ECO stage's list)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--removed", required=True, help="cells that the ECO stage removed, one a line")
    parser.add_argument("--config", required=True, help="sign-off configuration with a [frozen] table")
    args = parser.parse_args()

    names = sorted(line.strip() for line in open(args.removed) if line.strip())
    if not names:
        print(f"FAIL {args.removed}: no removed cells listed")
        return 1
    text = open(args.config).read()
    if "[frozen]" not in text:
        print(f"FAIL {args.config}: no [frozen] table")
        return 1

    # The dead gates of the replaced cones are removed, and the placement item counts a removed cell
    # as a change, so each is named with the reason.
    block = [BEGIN,
             'reason = "gates of the old cones of the changed registers, which drive nothing after the ECO and are removed"',
             "except = ["]
    block += [f'    "{name}",' for name in names]
    block.append("]")
    block = "\n".join(block) + "\n"

    pattern = re.compile(re.escape(BEGIN) + r"\n.*?\n\]\n", re.S)
    if pattern.search(text):
        text = pattern.sub(lambda match: block, text)
    else:
        keep = re.search(r"^keep = .*\n", text, re.M)
        if not keep:
            print(f"FAIL {args.config}: no keep line in [frozen]")
            return 1
        text = text[:keep.end()] + block + text[keep.end():]
    open(args.config, "w").write(text)
    print(f"{len(names)} removed cells written into {args.config}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
