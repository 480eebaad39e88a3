#!/usr/bin/env python3
# ============================================================================
# fault_netlist.py : netlist copy with one deliberate gate fault
# ============================================================================

import argparse
import re
import sys

# The copy carries a wrong gate on purpose, to see the equivalence checks
# fail. It is never a design netlist.
SWAPS = {"AND2x2": "OR2x2", "OR2x2": "AND2x2"}

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("copy")
parser.add_argument("--instance", help="instance to change, else the first AND2x2 that drives a D pin")
args = parser.parse_args()

text = open(args.netlist).read()

# A gate on a scan path is invisible with scan_en held at 0, and layout
# renames nets, so the default pick is the first AND2x2 that drives the D pin
# of a flip-flop directly
instance_text = re.compile(r"^\s*((AND2x2|OR2x2|\w+?)(_ASAP7_75t_(?:R|L|SL))?)\s+(\\\S+|\w+)\s*\(([^;]*)\);", re.M)
pin_text = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
flop_data_nets = set()
for instance in instance_text.finditer(text):
    if re.match(r"S?DFF|SDF", instance.group(1)):
        for pin, net in pin_text.findall(instance.group(5)):
            if pin == "D":
                flop_data_nets.add(net)

match = None
for candidate in instance_text.finditer(text):
    if candidate.group(2) not in SWAPS or candidate.group(3) is None:
        continue
    name = candidate.group(4)
    if args.instance is not None:
        if name.lstrip("\\") == args.instance.lstrip("\\"):
            match = candidate
            break
        continue
    outputs = [net for pin, net in pin_text.findall(candidate.group(5)) if pin == "Y"]
    if candidate.group(2) == "AND2x2" and outputs and outputs[0] in flop_data_nets:
        match = candidate
        break
if match is None:
    sys.exit(f"{args.netlist}: no instance to change")

old_cell = match.group(1)
new_cell = SWAPS[match.group(2)] + match.group(3)
instance = match.group(4)
text = text[:match.start(1)] + new_cell + text[match.end(1):]

note = (f"// Deliberate fault for the equivalence checks: instance {instance} "
        f"changed from {old_cell} to {new_cell}. Not a design netlist.\n")
with open(args.copy, "w") as out:
    out.write(note + text)
print(f"fault: {instance} {old_cell} -> {new_cell} in {args.copy}")
