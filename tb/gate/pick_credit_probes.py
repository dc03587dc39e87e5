#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*((?:SDFH|DFFH)\w*)\s+\\(\S+)\s*\((.*?)\);", re.M | re.S)
SUFFIX = re.compile(r"\$_\w+_$")
ADAPTERS = 6
CREDIT_BITS = 6
PATH_BITS = 5
CONTEXTS = 2

# REGISTERS BY NAME
# Each entry gives the bench net, the pattern of the register bit as synthesis names it, and the
# ranges of its indices. The scheduler keeps the credits owed (limit minus count), not the count.
def registers(paths):
    queues = ADAPTERS * paths
    return [
        ("owed", r"g_egress\[(\d+)\]\.u_scheduler\.g_path\[(\d+)\]\.owed\[(\d+)\]",
         (ADAPTERS, paths, CREDIT_BITS)),
        ("nonzero", r"g_egress\[(\d+)\]\.u_scheduler\.nonzero\[(\d+)\]", (ADAPTERS, paths)),
        ("limit", r"u_config_regs\.path_credit_limit\[(\d+)\]\[(\d+)\]", (queues, CREDIT_BITS)),
        ("busy", r"u_buffer_manager\.gen_queue\[(\d+)\]\.u_queue\.busy", (queues,)),
        ("ready", r"u_buffer_manager\.gen_queue\[(\d+)\]\.u_queue\.ready", (queues,)),
        ("pick_ptr", r"g_egress\[(\d+)\]\.u_egress_unit\.pick_ptr", (ADAPTERS,)),
        ("context_path", r"g_egress\[(\d+)\]\.u_egress_unit\.path\[(\d+)\]\[(\d+)\]",
         (ADAPTERS, CONTEXTS, PATH_BITS)),
        ("return_valid", r"g_egress\[(\d+)\]\.u_credit_capture\.credit_valid", (ADAPTERS,)),
        ("return_path", r"g_egress\[(\d+)\]\.u_credit_capture\.credit_path\[(\d+)\]",
         (ADAPTERS, PATH_BITS)),
    ]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--paths", type=int, default=8)
    args = parser.parse_args()

    with open(args.netlist) as netlist:
        text = netlist.read()
    flops = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        register = SUFFIX.sub("", name)
        if ".QN(" in body:
            flops.setdefault(register, []).append((name, cell, "QN"))
        elif ".Q(" in body:
            flops.setdefault(register, []).append((name, cell, "Q"))
    if not flops:
        sys.exit(f"pick_credit_probes: no flops found in {args.netlist}")

    lines = []
    failed = False
    for net, pattern, ranges in registers(args.paths):
        found = {}
        cells = defaultdict(int)
        compiled = re.compile(pattern + "$")
        for register, instances in flops.items():
            match = compiled.match(register)
            if not match:
                continue
            index = tuple(int(value) for value in match.groups())
            if len(instances) != 1 or any(value >= limit for value, limit in zip(index, ranges)):
                print(f"FAIL {net}: {register} is out of range or held by {len(instances)} flops")
                failed = True
                continue
            found[index] = instances[0]
            cells[instances[0][1]] += 1

        expected = 1
        for limit in ranges:
            expected *= limit
        if len(found) != expected:
            print(f"FAIL {net}: {len(found)} of {expected} register bits found for {pattern}")
            failed = True
        print(f"register {net:<13} {len(found):4d} bits  {pattern}  "
              + ", ".join(f"{count} {cell}" for cell, count in sorted(cells.items())))

        dimensions = "".join(f"[{limit - 1}:0]" for limit in ranges)
        lines.append(f"  wire {dimensions} {net};\n")
        for index, (name, _, pin) in sorted(found.items()):
            select = "".join(f"[{value}]" for value in index)
            invert = "~" if pin == "QN" else ""
            lines.append(f"  assign {net}{select} = {invert}dut.\\{name} .{pin};\n")

    if failed:
        print("REGISTERS NOT FOUND")
        sys.exit(1)
    with open(args.out, "w") as out:
        out.write(f"  // Written by tb/gate/pick_credit_probes.py from {args.netlist}\n")
        out.write(f"  localparam int PROBE_PATHS = {args.paths};\n")
        out.writelines(lines)
    print(f"REGISTERS FOUND, {sum(1 for line in lines if 'assign' in line)} probes in {args.out}")


if __name__ == "__main__":
    main()
