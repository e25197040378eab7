#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="copy of a flat netlist without some output ports, their nets kept as wires")
parser.add_argument("netlist")
parser.add_argument("-o", "--output", required=True)
parser.add_argument("--port", action="append", required=True)
parser.add_argument("--tie-input", action="append", default=[], metavar="MODULE:PIN",
                    help="input pin of every instance of MODULE, tied to 0")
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


def net_width(net):
    net = net.strip()
    if net.startswith("{"):
        return len([part for part in net[1:-1].split(",") if part.strip()])
    if re.fullmatch(r"\\?\S+\s*\[\d+\]", net):
        return 1
    declaration = re.search(r"^\s*(?:wire|input|output)\s+\[(\d+):(\d+)\]\s+" + re.escape(net) + r"\s*;", text, re.M)
    return abs(int(declaration.group(1)) - int(declaration.group(2))) + 1 if declaration else 1


for item in args.tie_input:
    module, _, pin = item.partition(":")
    instance = re.compile(r"^\s*" + re.escape(module) + r"\s+(\\\S+ |\w+)\s*\(", re.M)
    connection = re.compile(r"\.(" + re.escape(pin) + r")\s*\(((?:[^()]|\([^()]*\))*)\)")
    edits = []
    for match in instance.finditer(text):
        end = text.index(");", match.end())
        found = connection.search(text, match.end(), end)
        if found:
            edits.append((found.start(2), found.end(2), f"{net_width(found.group(2))}'b0"))
    if not edits:
        sys.exit(f"{args.netlist}: no instance of {module} with a connected {pin}")
    for start, end, value in reversed(edits):
        text = text[:start] + value + text[end:]
with open(args.output, "w") as out:
    out.write(text)
