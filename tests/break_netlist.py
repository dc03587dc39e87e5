#!/usr/bin/env python3
import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as netlist:
    text = netlist.read()

# INVERT ONE OUTPUT
# An inverter that drives a port's ready output becomes a buffer, so that output is inverted in every
# state, reset included. A data output would not do: its register holds no reset value, and the
# difference shows only once a packet has crossed the switch, deeper than the check searches.
instance = re.compile(r"^(\s*)INV(x\w+?)_ASAP7_75t_(\w+)(\s+\S+\s*\(([^;]*?)\);)", re.M | re.S)
for match in instance.finditer(text):
    output = re.search(r"\.Y\(\s*([A-Za-z]\w*_in_ready)\s*\)", match[5])
    if output:
        break
else:
    sys.exit(f"{source}: no inverter drives a ready output")

start, end = match.span()
text = text[:start] + f"{match[1]}BUFx2_ASAP7_75t_{match[3]}{match[4]}" + text[end:]
with open(target, "w") as netlist:
    netlist.write(text)
print(f"INV{match[2]}_ASAP7_75t_{match[3]} before {output[1]} replaced by BUFx2_ASAP7_75t_{match[3]}")
