#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(
    description="bad input of the equivalence check: the netlist with one AND2 gate of a unit turned into an OR2")
parser.add_argument("netlist")
parser.add_argument("-o", "--output", required=True)
parser.add_argument("--unit", default="u_dispatch/")
args = parser.parse_args()

text = open(args.netlist).read()

# AND2 and OR2 of ASAP7 share the pins A, B and Y, so only the cell name changes
gate = re.compile(r"^(\s*)AND2(x\d+)_ASAP7_75t_(\w+)(\s+\\?" + re.escape(args.unit) + r"\S*\s*\()", re.M)
match = gate.search(text)
if not match:
    sys.exit(f"no AND2 gate under {args.unit} in {args.netlist}")

changed = f"{match.group(1)}OR2{match.group(2)}_ASAP7_75t_{match.group(3)}{match.group(4)}"
text = text[:match.start()] + changed + text[match.end():]
print(f"line {text.count(chr(10), 0, match.start()) + 1}: {match.group(0).strip()} becomes {changed.strip()}")

with open(args.output, "w") as out:
    out.write(text)
