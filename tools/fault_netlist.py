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
parser.add_argument("--instance", help="instance to change, else the first AND2x2 off the scan nets")
args = parser.parse_args()

text = open(args.netlist).read()

# A gate on a scan net can be invisible with scan_en held at 0, so the
# default pick avoids every net named for scan
cell_line = re.compile(r"^(\s*)((AND2x2|OR2x2)(_ASAP7_75t_(?:R|L|SL)))\s+(\S+)\s*\(([^;]*);", re.M)
match = None
for candidate in cell_line.finditer(text):
    name = candidate.group(5)
    if args.instance is None and candidate.group(3) == "AND2x2" and "scan" not in candidate.group(6):
        match = candidate
        break
    if args.instance is not None and name.lstrip("\\") == args.instance.lstrip("\\"):
        match = candidate
        break
if match is None:
    sys.exit(f"{args.netlist}: no instance to change")

old_cell = match.group(2)
new_cell = SWAPS[match.group(3)] + match.group(4)
instance = match.group(5)
text = text[:match.start(2)] + new_cell + text[match.end(2):]

note = (f"// Deliberate fault for the equivalence checks: instance {instance} "
        f"changed from {old_cell} to {new_cell}. Not a design netlist.\n")
with open(args.copy, "w") as out:
    out.write(note + text)
print(f"fault: {instance} {old_cell} -> {new_cell} in {args.copy}")
