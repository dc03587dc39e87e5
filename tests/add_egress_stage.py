#!/usr/bin/env python3
import argparse
import re
import sys

from break_reset import driving_flop
from gate_netlist import Netlist

FLOP = "DFFHQNx1_ASAP7_75t_R"
INVERTER = "INVx1_ASAP7_75t_R"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--adapter", default="lane1")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    valid = f"{args.adapter}_out_valid"
    port_flop = driving_flop(netlist, valid)
    if port_flop is None:
        sys.exit(f"add_egress_stage: no flop drives {valid}")
    clock = netlist.net(port_flop, "CLK")

    ports = [valid, f"{args.adapter}_out_sop", f"{args.adapter}_out_eop"]
    ports += [f"{args.adapter}_out_data[{bit}]" for bit in range(128)]

    # Each output gets one more flop on the port clock behind its old driver. The flop has only QN, so an
    # inverter in front keeps the polarity.
    wires = []
    added = []
    for port in ports:
        if port not in netlist.drivers or netlist.drivers[port][1] == "assign":
            sys.exit(f"add_egress_stage: no cell drives {port}")
        driver, pin = netlist.drivers[port]
        stem = "late_" + re.sub(r"\W", "_", port)
        netlist.connect(driver, pin, f"{stem}_d")
        wires.append(f" wire {stem}_d;\n wire {stem}_n;\n")
        added.append(f" {INVERTER} {stem}_inverter (.A({stem}_d), .Y({stem}_n));\n"
                     f" {FLOP} {stem}_flop (.CLK({clock}), .D({stem}_n), .QN({port}));\n")

    # The new nets are declared ahead of the first use, at the end of the module header.
    netlist.write(args.out)
    with open(args.out) as text:
        body = text.read()
    header_end = body.index(");", body.index("module ")) + 2
    end = body.rindex("endmodule")
    with open(args.out, "w") as text:
        text.write(body[:header_end] + "\n" + "".join(wires) + body[header_end:end] + "".join(added) + body[end:])
    print(f"add_egress_stage: {len(ports)} outputs of {args.adapter} one port clock later, "
          f"on the clock net {clock} of {port_flop}")


if __name__ == "__main__":
    main()
