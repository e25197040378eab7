#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(
    description="bad input of the four-state check: the netlist with one pin of one instance left unconnected")
parser.add_argument("netlist")
parser.add_argument("--instance", required=True)
parser.add_argument("--pin", required=True)
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()

text = open(args.netlist).read()
escaped = re.escape(args.instance if re.fullmatch(r"\w+", args.instance) else "\\" + args.instance + " ")
header = re.compile(r"^ \w+ " + escaped + r"\s*\(", re.M)
match = header.search(text)
if not match:
    sys.exit(f"no instance {args.instance} in {args.netlist}")
end = text.index(");", match.end()) + 2
pin = re.compile(r"\." + re.escape(args.pin) + r"\(((?:[^()]|\([^()]*\))*)\)").search(text, match.end(), end)
if not pin:
    sys.exit(f"{args.instance} has no connected pin {args.pin}")

print(f"{args.instance} {args.pin}: {pin.group(1).strip()} left unconnected")
text = text[:pin.start(1)] + text[pin.end(1):]
with open(args.output, "w") as out:
    out.write(text)
