#!/usr/bin/env python3
import argparse
import sys


def scaled(text, factor):
    return f"{float(text) * factor:.6g}"


def main():
    parser = argparse.ArgumentParser(description="A SPEF with every resistance and capacitance scaled.")
    parser.add_argument("spef")
    parser.add_argument("out")
    parser.add_argument("--resistance", type=float, required=True)
    parser.add_argument("--capacitance", type=float, required=True)
    args = parser.parse_args()

    nets = 0
    section = None
    with open(args.spef) as spef, open(args.out, "w") as out:
        for number, line in enumerate(spef, 1):
            words = line.split()
            if not words:
                out.write(line)
                continue
            keyword = words[0]
            if keyword == "*D_NET":
                if len(words) != 3:
                    print(f"scale_spef: line {number}: net header not understood", file=sys.stderr)
                    return 2
                nets += 1
                section = None
                line = f"*D_NET {words[1]} {scaled(words[2], args.capacitance)}\n"
            elif keyword in ("*CAP", "*RES", "*CONN", "*END", "*INDUC"):
                section = keyword
            elif keyword in ("*C_UNIT", "*R_UNIT") and words[1] != "1":
                print(f"scale_spef: line {number}: unit multiplier {words[1]} is not handled", file=sys.stderr)
                return 2
            elif section == "*CAP" and len(words) in (3, 4):
                line = " ".join(words[:-1] + [scaled(words[-1], args.capacitance)]) + "\n"
            elif section == "*RES" and len(words) == 4:
                line = " ".join(words[:-1] + [scaled(words[-1], args.resistance)]) + "\n"
            elif section in ("*CAP", "*RES"):
                print(f"scale_spef: line {number}: {section} entry not understood", file=sys.stderr)
                return 2
            out.write(line)
    if nets == 0:
        print(f"scale_spef: no *D_NET in {args.spef}", file=sys.stderr)
        return 2
    print(f"scale_spef: {nets} nets, resistance x{args.resistance}, capacitance x{args.capacitance}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
