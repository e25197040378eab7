#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(
    description="bad input of the scan shift check: the stitched netlist with two chain links swapped or one cut")
parser.add_argument("--chains", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--swap", nargs=2, metavar="CHAIN:POSITION")
parser.add_argument("--cut", metavar="CHAIN:POSITION")
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()
if bool(args.swap) == bool(args.cut):
    sys.exit("give --swap or --cut")

places = {}
with open(args.chains) as table:
    table.readline()
    for line in table:
        chain, _clock, position, instance = line.rstrip("\n").split("\t")
        places[f"{chain}:{position}"] = instance.replace("\\", "")

picked = {}
for place in args.swap or [args.cut]:
    if place not in places:
        sys.exit(f"no flop at {place}")
    picked[places[place]] = place

text = open(args.netlist).read()
header = re.compile(r"^ (SDF\w+) (\\\S+ |\w+) \(", re.M)
links = {}
for match in header.finditer(text):
    name = match.group(2).strip().lstrip("\\")
    if name in picked:
        end = text.index(");", match.end())
        pin = re.compile(r"\.SI\(([^()]*)\)").search(text, match.end(), end)
        if not pin:
            sys.exit(f"{name} has no SI pin")
        links[name] = pin
if len(links) != len(picked):
    sys.exit(f"found {sorted(links)} of {sorted(picked)}")

edits = []
if args.swap:
    first, second = (links[places[place]] for place in args.swap)
    edits = [(first, second.group(1)), (second, first.group(1))]
else:
    edits = [(links[places[args.cut]], "1'b0")]

for pin, net in sorted(edits, key=lambda edit: edit[0].start(), reverse=True):
    text = text[:pin.start(1)] + net + text[pin.end(1):]
    print(f"SI of {[name for name, link in links.items() if link is pin][0]} now on {net}")

with open(args.output, "w") as out:
    out.write(text)
