#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def shift_arc(text, port, delay):
    lines = text.splitlines(keepends=True)
    start = next((index for index, line in enumerate(lines) if line.strip() == f'pin("{port}") {{'), None)
    if start is None:
        sys.exit(f"no pin {port}")
    inside = False
    changed = 0
    for index in range(start, len(lines)):
        line = lines[index]
        if "timing_type : setup_rising;" in line:
            inside = True
        elif inside and "values(" in line:
            value = float(re.search(r'values\("([-\d.]+)"\)', line)[1])
            lines[index] = re.sub(r'values\("[-\d.]+"\)', f'values("{value + delay:.5f}")', line)
            changed += 1
            if changed == 2:
                break
        elif index > start and line.strip().startswith("pin("):
            break
    if changed != 2:
        sys.exit(f"no setup arc with rise and fall values at {port}")
    return "".join(lines)


def unknown_port(text):
    return text + "set_input_delay -clock core_clk -max 500 [get_ports sync_strobe_late]\n"


def drop_port(text, port):
    kept = [line for line in text.splitlines(keepends=True)
            if not (re.match(r"^set_(input|output)_delay ", line) and line.rstrip().endswith(f"[get_ports {port}]"))]
    if len(kept) == len(text.splitlines()):
        sys.exit(f"no delay line names {port} alone")
    return "".join(kept)


def main():
    parser = argparse.ArgumentParser(description="Broken copies of the timing views.")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--shift-arc", nargs=2, metavar=("PORT", "PS"), help="move the setup arc of PORT")
    action.add_argument("--unknown-port", action="store_true", help="add a delay on a port that does not exist")
    action.add_argument("--drop-port", metavar="PORT", help="remove the delays of PORT")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()
    text = Path(args.source).read_text()
    if args.shift_arc:
        text = shift_arc(text, args.shift_arc[0], float(args.shift_arc[1]))
    elif args.unknown_port:
        text = unknown_port(text)
    else:
        text = drop_port(text, args.drop_port)
    Path(args.target).write_text(text)


if __name__ == "__main__":
    main()
