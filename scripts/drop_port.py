#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="copy of a flat netlist without some output ports, their nets kept as wires")
parser.add_argument("netlist")
parser.add_argument("-o", "--output", required=True)
parser.add_argument("--port", action="append", required=True)
args = parser.parse_args()

text = open(args.netlist).read()
header = re.search(r"^module\s+\w+\s*\((.*?)\);", text, re.S | re.M)
if not header:
    sys.exit(f"{args.netlist}: no module header")

names = [name.strip() for name in header.group(1).split(",")]
for port in args.port:
    if port not in names:
        sys.exit(f"{args.netlist}: no port {port}")
    declaration = re.compile(r"^(\s*)output(\s+\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2) or ''} {port};", text, count=1)
    if count != 1:
        sys.exit(f"{args.netlist}: {port} is not declared as an output")

kept = ",\n    ".join(name for name in names if name not in args.port)
text = text[:header.start(1)] + kept + text[header.end(1):]
with open(args.output, "w") as out:
    out.write(text)
