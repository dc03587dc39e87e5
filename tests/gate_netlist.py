import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)(?=\s*[,)]|\s*$)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}


class Netlist:
    """Instances, pins and nets of a flat gate-level netlist, for small edits by text."""

    def __init__(self, path):
        self.path = path
        with open(path) as netlist:
            self.text = netlist.read()
        self.instances = {}
        self.loads = defaultdict(list)
        self.drivers = {}
        for match in INSTANCE.finditer(self.text):
            cell, name, body = match.groups()
            if cell in KEYWORDS:
                continue
            body_start = match.start(3)
            pins = {}
            for pin in PIN.finditer(body):
                pins[pin.group(1)] = (pin.group(2), body_start + pin.start(2), body_start + pin.end(2))
            self.instances[name] = (cell, pins)
            for pin, (net, _, _) in pins.items():
                if pin in OUTPUT_PINS:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for match in ASSIGN.finditer(self.text):
            target, source = match.groups()
            self.loads[source].append((target, "assign"))
            self.drivers[target] = (source, "assign")
        if not self.instances:
            sys.exit(f"{path}: no cell instances found")
        self.edits = []

    def cell(self, name):
        return self.instances[name][0]

    def net(self, name, pin):
        return self.instances[name][1][pin][0]

    def connect(self, name, pin, net):
        """Queue a change of the net on one pin; write() applies every queued change."""
        _, start, end = self.instances[name][1][pin]
        self.edits.append((start, end, net))

    def write(self, path):
        text = self.text
        for start, end, net in sorted(self.edits, reverse=True):
            text = text[:start] + net + text[end:]
        with open(path, "w") as netlist:
            netlist.write(text)


def is_buffer(cell):
    return cell.startswith(("BUF", "HB"))
