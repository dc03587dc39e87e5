#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys

sys.setrecursionlimit(100000)

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", re.M)
FAMILY = re.compile(r"^([A-Za-z0-9]+?)x[p0-9]+f?_ASAP7_75t_(?:R|L|SL)$")

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L"}
MACRO_OUTPUTS = ("rd_out[", "rdata_out[")
SEQUENTIAL = ("DFF", "SDF", "DHL", "DLL", "ICG", "ASYNC")
SYMMETRIC = {"NAND2", "NOR2", "AND2", "OR2", "XOR2", "XNOR2"}


def family(master):
    match = FAMILY.match(master)
    return match.group(1) if match else master


def clean(net):
    net = net.strip()
    return net[1:] if net.startswith("\\") else net


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        body = text[text.index(";") + 1:]
        self.inputs = set()
        self.outputs = set()
        for match in PORT.finditer(body):
            direction, msb, lsb, name = match.groups()
            name = clean(name)
            bits = [name] if msb is None else [f"{name}[{i}]" for i in range(int(lsb), int(msb) + 1)]
            (self.inputs if direction == "input" else self.outputs).update(bits)
        self.cells = {}
        self.driver = {}
        self.loads = {}
        for match in INSTANCE.finditer(body):
            master, name, pins = match.groups()
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            name = clean(name)
            connections = {}
            for pin, net in PIN.findall(pins):
                if net.startswith("{"):
                    bits = [clean(bit) for bit in net[1:-1].split(",")]
                    for position, bit in enumerate(bits):
                        connections[f"{pin}[{len(bits) - 1 - position}]"] = bit
                else:
                    connections[pin] = clean(net)
            self.cells[name] = (master, connections)
            for pin, net in connections.items():
                if master.startswith("fake") and pin.startswith(MACRO_OUTPUTS):
                    self.driver[net] = (name, pin)
                elif pin in OUTPUT_PINS and not master.startswith("fake"):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        if not self.cells:
            raise ValueError(f"{path}: no cells read")

    def is_register(self, name):
        return family(self.cells[name][0]).startswith(SEQUENTIAL)

    def registers(self):
        return {name for name, (master, _) in self.cells.items() if family(master).startswith(("DFF", "SDF"))}

    def gate(self, net):
        # The combinational cell that drives a net, or None for a leaf.
        if net not in self.driver:
            return None
        name, _ = self.driver[net]
        master, _ = self.cells[name]
        if family(master).startswith(SEQUENTIAL) or master.startswith("fake"):
            return None
        return name

    def leaf(self, net):
        # A leaf is named by what drives it: a register's or macro's pin, or a port.
        if net in self.driver:
            name, pin = self.driver[net]
            return f"{name}/{pin}"
        if net in self.inputs:
            return f"port {net}"
        return f"net {net}"

    def inputs_of(self, name):
        master, connections = self.cells[name]
        return sorted((pin, net) for pin, net in connections.items() if pin not in OUTPUT_PINS)


def through_buffers(netlist, net):
    # Buffers and inverter pairs that layout added are looked through.
    while True:
        name = netlist.gate(net)
        if name is None:
            return net
        master, connections = netlist.cells[name]
        kind = family(master)
        if kind == "BUF":
            net = connections["A"]
            continue
        if kind == "INV":
            inner = netlist.gate(connections["A"])
            if inner is not None and family(netlist.cells[inner][0]) == "INV":
                net = netlist.cells[inner][1]["A"]
                continue
        return net


def cone_hashes(netlist):
    memo = {}

    def digest(net):
        net = through_buffers(netlist, net)
        if net in memo:
            return memo[net]
        name = netlist.gate(net)
        if name is None:
            value = netlist.leaf(net)
        else:
            master, connections = netlist.cells[name]
            pin = netlist.driver[net][1]
            parts = [digest(n) for _, n in netlist.inputs_of(name)]
            if family(master) in SYMMETRIC:
                parts.sort()
            value = hashlib.sha1("|".join([family(master), pin] + parts).encode()).hexdigest()
        memo[net] = value
        return value

    result = {}
    for register in netlist.registers():
        master, connections = netlist.cells[register]
        result[register] = digest(connections["D"]) if "D" in connections else "no D"
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen-synth", required=True, help="netlist synthesized from the frozen RTL")
    parser.add_argument("--eco-synth", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist of the routed frozen layout")
    parser.add_argument("--tcl", required=True, help="edits for the layout database")
    parser.add_argument("--registers", required=True, help="regular expressions for the registers whose next state the patch changes")
    parser.add_argument("--report", required=True)
    parser.add_argument("--scan-flop", default="SDFHx1_ASAP7_75t_R")
    args = parser.parse_args()

    try:
        frozen = Netlist(args.frozen_synth)
        eco = Netlist(args.eco_synth)
        layout = Netlist(args.layout)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    # CHANGED AND NEW REGISTERS
    frozen_hash = cone_hashes(frozen)
    eco_hash = cone_hashes(eco)
    removed = sorted(set(frozen_hash) - set(eco_hash))
    added = sorted(set(eco_hash) - set(frozen_hash))
    different = sorted(r for r in set(frozen_hash) & set(eco_hash) if frozen_hash[r] != eco_hash[r])

    # Synthesis restructures much of the design after any change, so a register whose cone differs
    # only in its structure keeps the layout's cone. Only the registers that the patch changes are
    # taken, and the equivalence check with the new netlist proves every register.
    patterns = [line.split("#")[0].strip() for line in open(args.registers)]
    patterns = [pattern for pattern in patterns if pattern]
    changed = sorted(r for r in set(frozen_hash) & set(eco_hash)
                     if any(re.fullmatch(pattern, r) for pattern in patterns))
    unmatched = [pattern for pattern in patterns
                 if not any(re.fullmatch(pattern, r) for r in changed)]
    missing = sorted(r for r in changed if r not in layout.cells)
    if removed or missing or unmatched:
        print(f"FAIL registers removed by the patch {removed}, changed but not in the layout {missing}, "
              f"patterns matching no register {unmatched}")
        return 1

    # LAYOUT INDEX
    # Every combinational cell of the layout, keyed by its function and the roots of its inputs.
    index = {}
    for name, (master, connections) in layout.cells.items():
        kind = family(master)
        if kind.startswith(SEQUENTIAL) or master.startswith("fake") or kind in ("BUF", "TAPCELL", "FILLER"):
            continue
        outputs = [(pin, net) for pin, net in connections.items() if pin in OUTPUT_PINS]
        roots = [(pin, through_buffers(layout, net)) for pin, net in layout.inputs_of(name)]
        for out_pin, out_net in outputs:
            index.setdefault((kind, out_pin, tuple(roots)), out_net)

    # CONES
    new_cells = []
    new_nets = {}
    mapped = {}

    def new_net(hint):
        name = f"eco_net_{len(new_nets)}"
        new_nets[name] = hint
        return name

    register_net = {}
    for register in added:
        register_net[register] = new_net(f"{register}/QN")

    def map_net(net):
        net = through_buffers(eco, net)
        if net in mapped:
            return mapped[net]
        name = eco.gate(net)
        if name is None:
            if net in eco.driver:
                cell, pin = eco.driver[net]
                if cell in register_net:
                    result = register_net[cell]
                elif cell in layout.cells:
                    result = layout.cells[cell][1].get(pin)
                    if result is None:
                        raise KeyError(f"{cell}/{pin} unconnected in the layout")
                else:
                    raise KeyError(f"leaf {cell}/{pin} not in the layout")
            elif net in eco.inputs:
                result = net
            else:
                raise KeyError(f"undriven net {net}")
            mapped[net] = result
            return result
        master, connections = eco.cells[name]
        out_pin = eco.driver[net][1]
        inputs = [(pin, map_net(n)) for pin, n in eco.inputs_of(name)]
        roots = [(pin, through_buffers(layout, n)) for pin, n in inputs]
        kind = family(master)
        keys = [tuple(roots)]
        if kind in SYMMETRIC:
            keys.append(tuple((pin, n) for (pin, _), (_, n) in zip(roots, reversed(roots))))
        for key in keys:
            found = index.get((kind, out_pin, key))
            if found is not None:
                mapped[net] = found
                return found
        outputs = {pin: new_net(f"{name}/{pin}") for pin in connections if pin in OUTPUT_PINS}
        cell = f"eco_cell_{len(new_cells)}"
        new_cells.append((cell, master, dict(inputs) | outputs))
        for pin, out_net in outputs.items():
            roots_key = tuple(roots)
            index[(kind, pin, roots_key)] = out_net
        mapped[net] = outputs[out_pin]
        return outputs[out_pin]

    try:
        d_nets = {register: map_net(eco.cells[register][1]["D"]) for register in changed + added}
    except KeyError as error:
        print(f"FAIL {error}")
        return 1

    # EDITS
    with open(args.tcl, "w") as tcl:
        tcl.write("# Generated by scripts/eco_cones.py from the frozen and patched netlists\n")
        for net in new_nets:
            tcl.write(f"eco_net {net}\n")
        for cell, master, connections in new_cells:
            pins = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(connections.items()))
            tcl.write(f"eco_cell {cell} {master} {{{pins}}}\n")
        for register in added:
            tcl.write(f"eco_register {{{register}}} {args.scan_flop} {{{d_nets[register]}}} "
                      f"{{{register_net[register]}}}\n")
        for register in changed:
            tcl.write(f"eco_reconnect {{{register}}} D {{{d_nets[register]}}}\n")

    with open(args.report, "w") as report:
        report.write(f"registers added {len(added)}\n")
        for register in added:
            report.write(f"  added {register}\n")
        report.write(f"registers with a structurally different cone {len(different)}\n")
        report.write(f"registers changed {len(changed)}\n")
        for register in changed:
            report.write(f"  changed {register}\n")
        report.write(f"cells added {len(new_cells)}\n")
        counts = {}
        for _, master, _ in new_cells:
            counts[family(master)] = counts.get(family(master), 0) + 1
        for kind, count in sorted(counts.items(), key=lambda item: -item[1]):
            report.write(f"  {kind} {count}\n")
        report.write(f"nets added {len(new_nets)}\n")
    print(open(args.report).read(), end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
