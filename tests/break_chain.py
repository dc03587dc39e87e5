#!/usr/bin/env python3
import argparse
import sys

from gate_netlist import Netlist, is_buffer

SEARCH_DEPTH = 6


def next_element(netlist, net):
    """The scan flop or lockup latch that takes this net, directly or through buffers."""
    frontier = [net]
    for _ in range(SEARCH_DEPTH):
        following = []
        for current in frontier:
            for name, pin in netlist.loads.get(current, []):
                if pin == "assign":
                    following.append(name)
                    continue
                cell = netlist.cell(name)
                if cell.startswith("SDFH") and pin == "SI":
                    return name
                if cell.startswith("DLL") and pin == "D":
                    return name
                if is_buffer(cell) and pin == "A":
                    following.append(netlist.net(name, "Y"))
        frontier = following
    return None


def trace_chain(netlist, chain):
    flops = []
    net = f"scan_in[{chain}]"
    seen = set()
    while True:
        element = next_element(netlist, net)
        if element is None or element in seen:
            return flops
        seen.add(element)
        if netlist.cell(element).startswith("DLL"):
            net = netlist.net(element, "Q")
        else:
            flops.append(element)
            net = netlist.net(element, "QN")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--mode", choices=("swap", "cut"), default="swap")
    parser.add_argument("--chains", type=int, nargs=2, default=(3, 7), help="chains whose flops are changed")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    chains = [trace_chain(netlist, chain) for chain in args.chains]
    for chain, flops in zip(args.chains, chains):
        if len(flops) < 2:
            sys.exit(f"break_chain: chain {chain} has {len(flops)} scan flops from scan_in[{chain}]; "
                     "is the netlist stitched?")

    # The middle flop of each chain, so that both parts are long.
    first = chains[0][len(chains[0]) // 2]
    if args.mode == "cut":
        netlist.connect(first, "SI", "1'b0")
        print(f"break_chain: SI of {first}, flop {len(chains[0]) // 2} of chain {args.chains[0]}, "
              "tied low")
    else:
        second = chains[1][len(chains[1]) // 2]
        first_net = netlist.net(first, "SI")
        second_net = netlist.net(second, "SI")
        netlist.connect(first, "SI", second_net)
        netlist.connect(second, "SI", first_net)
        print(f"break_chain: SI of {first} (chain {args.chains[0]}) and of {second} "
              f"(chain {args.chains[1]}) swapped")
    netlist.write(args.out)


if __name__ == "__main__":
    main()
