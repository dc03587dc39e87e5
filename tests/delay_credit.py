#!/usr/bin/env python3
import argparse
import re
import sys

from gate_netlist import Netlist

FLOP = "DFFHQNx1_ASAP7_75t_R"
INVERTER = "INVx1_ASAP7_75t_R"
ADAPTERS = ("lane0", "lane1", "lane2", "pcie", "usb3", "dp")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--adapter", default="lane1")
    parser.add_argument("--path", type=int, default=2)
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    index = ADAPTERS.index(args.adapter)
    pattern = re.compile(rf"\\g_egress\[{index}\]\.u_scheduler\.g_path\[{args.path}\]\.owed\[\d+\]\$\w+$")
    flops = sorted(name for name in netlist.instances if pattern.match(name))
    if not flops:
        sys.exit(f"delay_credit: no credit register for {args.adapter} path {args.path}")

    # Every bit of the register gets one more flop on its own clock in front of D, so the count
    # moves one core cycle after the pick. The flop has only QN, so an inverter in front keeps the
    # polarity.
    wires = []
    added = []
    for number, flop in enumerate(flops):
        stem = f"late_owed_{index}_{args.path}_{number}"
        netlist.connect(flop, "D", f"{stem}_q")
        wires.append(f" wire {stem}_n;\n wire {stem}_q;\n")
        added.append(f" {INVERTER} {stem}_inverter (.A({netlist.net(flop, 'D')}), .Y({stem}_n));\n"
                     f" {FLOP} {stem}_flop (.CLK({netlist.net(flop, 'CLK')}), .D({stem}_n), .QN({stem}_q));\n")

    # The new nets are declared ahead of the first use, at the end of the module header.
    netlist.write(args.out)
    with open(args.out) as text:
        body = text.read()
    header_end = body.index(");", body.index("module ")) + 2
    end = body.rindex("endmodule")
    with open(args.out, "w") as text:
        text.write(body[:header_end] + "\n" + "".join(wires) + body[header_end:end] + "".join(added) + body[end:])
    print(f"delay_credit: {len(flops)} bits of the credit register of {args.adapter} path {args.path} "
          f"one core cycle later")


if __name__ == "__main__":
    main()
