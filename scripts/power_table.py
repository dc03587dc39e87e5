#!/usr/bin/env python3
import argparse
import collections
import json
import re
import sys
from pathlib import Path

GROUPS = ["clock", "sequential", "combinational", "macro", "leakage", "internal", "switching"]
ENABLES = {"clk": "ce_in", "rclk": "ren_in", "wclk": "wen_in"}
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


class InputError(Exception):
    pass


def cell_class(instance, master):
    if master.startswith(("fakeram", "fakeregfile")):
        return "macros"
    if master.startswith(("TAPCELL", "FILLER", "DECAP")):
        return "fill and tap"
    if re.search(r"_gate\.(u_gate|enable_latch)$", instance):
        return "clock gates"
    if master.startswith(("SDF", "DFF", "ASYNC_DFF")):
        return "flops"
    if master.startswith(("DLL", "DHL")):
        return "lockup latches"
    if re.match(r"^(clkbuf_|clkload|clock_|port_buffer_core_clk|u_clock_unit\.u_\w+_(mux|buffer)\.)", instance):
        return "clock tree"
    if re.match(r"^hold\d+$", instance):
        return "hold buffers"
    return "other logic"


def unit_of(instance):
    parts = instance.split(".")
    if len(parts) == 1:
        return "top level (tree, repair and port buffers)"
    unit = re.sub(r"\[\d+\]", "[*]", parts[0])
    if unit == "u_buffer_manager" and len(parts) > 2 and re.match(r"u_(bank|link|head_desc|tail_desc)", parts[1]):
        return "u_buffer_manager macros"
    return unit


def read_instances(path):
    if not path.is_file():
        raise InputError(f"missing {path}")
    rows = []
    with path.open() as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise InputError(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise InputError(f"{path}:{number}: {len(fields)} fields")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed power {fields[2:]}")
            rows.append((fields[0], fields[1], *values))
    if not rows:
        raise InputError(f"{path}: no instance")
    return rows


def read_duties(path):
    if not path.is_file():
        raise InputError(f"missing {path}")
    duties = {}
    for line in path.open():
        match = ACTIVITY_LINE.match(line.strip())
        if match:
            duties[match.group(1).replace("\\", "")] = float(match.group(3))
    if not duties:
        raise InputError(f"{path}: no activity line")
    return duties


def main():
    parser = argparse.ArgumentParser(description="Power of a routed layout by group, cell class, unit and macro clock pin.")
    parser.add_argument("signoff", type=Path, help="the sign-off's folder of the configuration")
    arguments = parser.parse_args()
    folder = arguments.signoff

    report_path = folder / "report.json"
    if not report_path.is_file():
        raise InputError(f"missing {report_path}")
    figures = json.loads(report_path.read_text()).get("figures", {})
    missing = [group for group in GROUPS if f"{group}_power_mw" not in figures] + \
        [name for name in ("power_mw",) if name not in figures]
    if missing:
        raise InputError(f"{report_path}: no figure for {', '.join(missing)}")
    rows = read_instances(folder / "power" / "instances.tsv")
    duties = read_duties(folder / "activity" / "activity.tcl")

    table_total = sum(row[5] for row in rows) * 1e3
    specified = figures["power_mw"] - table_total
    print(f"power {figures['power_mw']:.2f} mW: instances {table_total:.2f} mW, specified macro power {specified:.2f} mW")
    print("\ngroup (sign-off figures, mW)")
    for group in GROUPS:
        print(f"  {group:14s} {figures[group + '_power_mw']:7.2f}")

    classes = collections.defaultdict(lambda: [0, 0.0])
    units = collections.defaultdict(lambda: [0, 0.0])
    for instance, master, _, _, _, total in rows:
        for table, key in ((classes, cell_class(instance, master)), (units, unit_of(instance))):
            table[key][0] += 1
            table[key][1] += total * 1e3
    print("\ncell class (instances, mW, without the specified macro power)")
    for key, (count, power) in sorted(classes.items(), key=lambda item: -item[1][1]):
        print(f"  {key:44s} {count:7d} {power:7.2f}")
    print("\nunit (instances, mW, without the specified macro power)")
    for key, (count, power) in sorted(units.items(), key=lambda item: -item[1][1]):
        print(f"  {key:44s} {count:7d} {power:7.2f}")

    print("\nmacro clock pins (clock pin's enable duty on the workload, clock pin toggle rate)")
    found = 0
    for pin, enable in ENABLES.items():
        for name in sorted(duties):
            if name.endswith(f".u_macro.{pin}"):
                prefix = name[: -len(pin)]
                if prefix + enable not in duties:
                    raise InputError(f"no activity for {prefix + enable}")
                print(f"  {name:48s} enable {100 * duties[prefix + enable]:5.1f}%  clock duty {duties[name]:.3f}")
                found += 1
    if found != 13:
        raise InputError(f"{found} macro clock pins in the activity, 13 expected")
    macro_power = sum(row[5] for row in rows if cell_class(row[0], row[1]) == "macros") * 1e3
    print(f"  Liberty power of the nine macros {macro_power:.2f} mW")


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        print(f"FAIL power table: {error}")
        sys.exit(1)
