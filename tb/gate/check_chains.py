#!/usr/bin/env python3
import argparse
import re
import sys

CHAINS = 16
REPORT_LINE = re.compile(r"chain (\d+) flops (\d+) lockups (\d+) first (\S+) last (\S+)")
RESULT_LINE = re.compile(r"CHAIN (\d+) length (\d+) polarity ([01])")


def read_report(path):
    chains = {}
    problems = []
    with open(path) as report:
        for number, line in enumerate(report, 1):
            if not line.strip():
                continue
            match = REPORT_LINE.fullmatch(line.strip())
            if not match:
                problems.append(f"{path}:{number}: unparsed line: {line.strip()}")
                continue
            index, flops, lockups = (int(value) for value in match.groups()[:3])
            if index in chains:
                problems.append(f"{path}:{number}: chain {index} appears twice")
            chains[index] = (flops, lockups)
    missing = sorted(set(range(CHAINS)) - set(chains))
    extra = sorted(set(chains) - set(range(CHAINS)))
    if missing:
        problems.append(f"{path}: no line for chains {missing}")
    if extra:
        problems.append(f"{path}: chains {extra} do not exist")
    return chains, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="chain report of the layout flow")
    parser.add_argument("--log", required=True, help="log of the scan shift simulation")
    args = parser.parse_args()

    try:
        expected, problems = read_report(args.report)
        with open(args.log) as log:
            text = log.read()
    except OSError as error:
        print(f"FAIL {error}")
        return 1

    measured = {}
    for match in RESULT_LINE.finditer(text):
        measured[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))

    # Every scan flop has only QN, so a chain inverts once for each flop. Lockup latches add
    # neither a cycle nor an inversion.
    print(f"{'chain':>5} {'flops':>6} {'lockups':>7} {'length':>6} {'polarity':>8} {'expected':>8}  verdict")
    failures = list(problems)
    for index in range(CHAINS):
        flops, lockups = expected.get(index, (None, None))
        length, polarity = measured.get(index, (None, None))
        verdict = "pass"
        if flops is None:
            verdict = "FAIL no report line"
        elif length is None:
            verdict = "FAIL pattern not returned"
        elif length != flops or polarity != flops % 2:
            verdict = "FAIL differs from the report"
        if verdict != "pass":
            failures.append(f"chain {index}: {verdict[5:]}")
        print(f"{index:>5} {flops if flops is not None else '-':>6} {lockups if lockups is not None else '-':>7} "
              f"{length if length is not None else '-':>6} {polarity if polarity is not None else '-':>8} "
              f"{flops % 2 if flops is not None else '-':>8}  {verdict}")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"scan shift: all {CHAINS} chains return their pattern at the reported length and polarity")
    return 0


if __name__ == "__main__":
    sys.exit(main())
