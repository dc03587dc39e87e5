#!/usr/bin/env python3
import argparse
import sys

from gate_netlist import Netlist, is_buffer

FLOPS = ("SDFH", "DFFHQN")


def driving_flop(netlist, port):
    """The flop behind an output port, through buffers and inverters."""
    net = port
    for _ in range(8):
        if net not in netlist.drivers:
            return None
        name, pin = netlist.drivers[net]
        if pin == "assign":
            net = name
            continue
        cell = netlist.cell(name)
        if cell.startswith(FLOPS):
            return name
        if not (is_buffer(cell) or cell.startswith("INV")):
            return None
        net = netlist.net(name, "A")
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--port", default="lane1_out_valid")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    flop = driving_flop(netlist, args.port)
    if flop is None:
        sys.exit(f"break_reset: no flop drives {args.port} through buffers and inverters")

    # With its own QN on D the flop toggles from whatever it powered up with, and the reset never reaches
    # the port. In four states it stays unknown.
    netlist.connect(flop, "D", netlist.net(flop, "QN"))
    print(f"break_reset: D of {flop}, which drives {args.port}, now takes its own QN")
    netlist.write(args.out)


if __name__ == "__main__":
    main()
