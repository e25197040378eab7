#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(
    description="bad input of the scan shift check: the stitched netlist with two chain links swapped, one cut, "
    "or one block segment's scan_out left open")
parser.add_argument("--chains", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--swap", nargs=2, metavar="CHAIN:POSITION")
parser.add_argument("--cut", metavar="CHAIN:POSITION")
parser.add_argument("--open", metavar="PLACE", help="block segment whose scan_out is left open")
parser.add_argument("--expected", help="file for the numbers of the chains that the change breaks")
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()
if sum(bool(option) for option in (args.swap, args.cut, args.open)) != 1:
    sys.exit("give --swap, --cut or --open")

# A place is CHAIN:POSITION, CHAIN:segment for the first block segment of the chain, or segment for the first
# one in the table, since which chains hold segments follows from the stitch.
places = {}
chains = {}
with open(args.chains) as table:
    table.readline()
    for line in table:
        fields = line.rstrip("\n").split("\t")
        chain, _clock, position, instance = fields[:4]
        instance = instance.replace("\\", "")
        places[f"{chain}:{position}"] = instance
        chains[instance] = int(chain)
        if len(fields) == 5:
            places.setdefault(f"{chain}:segment", instance)
            places.setdefault("segment", instance)

picked = {}
for place in args.swap or [args.cut or args.open]:
    if place not in places:
        sys.exit(f"no flop or segment at {place}")
    picked[places[place]] = place

text = open(args.netlist).read()


# the net of one bit of a bus pin, as a span of the text; a concatenation lists the highest bit first
def bus_bit(pin, bit, start, end, name):
    found = re.compile(r"\." + re.escape(pin) + r"\(\{([^{}]*)\}\)").search(text, start, end)
    if not found:
        sys.exit(f"{name} has no {pin} bus")
    parts = list(re.finditer(r"[^,\s][^,]*?(?=\s*(?:,|$))", found.group(1)))
    if bit >= len(parts):
        sys.exit(f"{name} has no {pin}[{bit}]")
    part = parts[len(parts) - 1 - bit]
    return (found.start(1) + part.start(), found.start(1) + part.end())


segments = {}
for place_name in picked:
    segment = re.fullmatch(r"(.+)/scan_in\[(\d+)\]", place_name)
    if segment:
        segments[segment.group(1)] = (place_name, int(segment.group(2)))

links = {}
header = re.compile(r"^ (\w+) (\\\S+ |\w+) \(", re.M)
for match in header.finditer(text):
    name = match.group(2).strip().lstrip("\\")
    end = text.index(");", match.end())
    if match.group(1).startswith("SDF") and name in picked:
        pin = re.compile(r"\.SI\(([^()]*)\)").search(text, match.end(), end)
        if not pin:
            sys.exit(f"{name} has no SI pin")
        links[name] = (pin.start(1), pin.end(1))
        continue
    if name in segments:
        place_name, bit = segments[name]
        links[place_name] = bus_bit("scan_out" if args.open else "scan_in", bit, match.end(), end, name)
if len(links) != len(picked):
    sys.exit(f"found {sorted(links)} of {sorted(picked)}")


def net(span):
    return text[span[0]:span[1]]


if args.swap:
    first, second = (links[places[place]] for place in args.swap)
    edits = [(first, net(second)), (second, net(first))]
elif args.cut:
    edits = [(links[places[args.cut]], "1'b0")]
else:
    edits = [(links[places[args.open]], "scan_open")]

for span, new in sorted(edits, key=lambda edit: edit[0][0], reverse=True):
    name = [name for name, link in links.items() if link == span][0]
    if args.open:
        print(f"scan_out of {name} now on {new}")
    elif name in segments or "/scan_in[" in name:
        print(f"{name} now on {new}")
    else:
        print(f"SI of {name} now on {new}")
    text = text[:span[0]] + new + text[span[1]:]

# the open pin drives a wire of its own, which nothing reads
if args.open:
    wire = re.search(r"^ wire ", text, re.M)
    text = text[:wire.start()] + " wire scan_open;\n" + text[wire.start():]

with open(args.output, "w") as out:
    out.write(text)
if args.expected:
    with open(args.expected, "w") as out:
        out.write(",".join(str(chain) for chain in sorted({chains[name] for name in picked})) + "\n")
