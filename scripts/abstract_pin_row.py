#!/usr/bin/env python3
"""Opens the row of a block's signal pins in its LEF abstract.

The layout tool merges each layer's shapes into the abstract's obstructions, and on a block whose pins stand
on every track of a layer along one edge the merged shapes close that edge between the pins, so that the
top's router finds no access to some of them. Obstructions on the pins' layers are cut back to below the
lowest pin, which leaves the pins themselves and the block's wires under them.
"""
import argparse
import re

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("lef")
parser.add_argument("--spacing", type=float, default=0.05, help="room kept below the pins (um)")
parser.add_argument("-o", "--output", required=True)
arguments = parser.parse_args()

text = open(arguments.lef).read()
rect = re.compile(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)")

# pins' layers and the lowest bottom edge of a pin on each
bottoms = {}
for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1", text, re.S | re.M):
    body = pin.group(2)
    if re.search(r"USE (POWER|GROUND)", body):
        continue
    for layer, shapes in re.findall(r"LAYER (\S+) ;\n((?:\s+RECT[^\n]*\n)+)", body):
        for shape in rect.finditer(shapes):
            bottom = float(shape.group(2))
            bottoms[layer] = min(bottoms.get(layer, bottom), bottom)
if not bottoms:
    raise SystemExit(f"{arguments.lef}: no signal pins found")

start = text.index("\n  OBS\n")
end = text.index("\n  END", start + 1)
layer = None
lines = []
cut = 0
for line in text[start:end].splitlines(keepends=True):
    named = re.match(r"\s*LAYER (\S+)", line)
    if named:
        layer = named.group(1)
    shape = rect.search(line)
    if shape and layer in bottoms:
        x0, y0, x1, y1 = (float(value) for value in shape.groups())
        limit = bottoms[layer] - arguments.spacing
        if y1 > limit:
            cut += 1
            if y0 >= limit:
                continue
            line = line[:shape.start()] + f"RECT  {x0:g} {y0:g} {x1:g} {limit:.3f}" + line[shape.end():]
    lines.append(line)
open(arguments.output, "w").write(text[:start] + "".join(lines) + text[end:])
print(f"{cut} obstructions cut below the pins on " + ", ".join(f"{name} at {value:.3f} um" for name, value in sorted(bottoms.items())))
