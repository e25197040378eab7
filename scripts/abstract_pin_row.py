#!/usr/bin/env python3
"""Blocks the layers that the top does not route over a block, and leaves the block's signal pins open.

The layout tool writes a block's abstract with each layer's own shapes, grown by one step, so that the top can
route between them. On the layers named by --whole that leaves gaps in which the top's wires come closer to the
block's wires than the kit's rules allow. Each such layer becomes one obstruction over the whole block. On a
layer that holds signal pins, all on the block's north edge, the obstruction stops at the pins' bottom edge
(under a higher pin it reaches up to that pin), so that it covers every wire of the block up to the pins, and
above it only the pins stand, where the top reaches them from the north. Other layers keep the tool's shapes.
"""
import argparse
import re

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("lef")
parser.add_argument("--whole", nargs="+", required=True, help="layers blocked over the whole block")
parser.add_argument("-o", "--output", required=True)
arguments = parser.parse_args()

text = open(arguments.lef).read()
number = r"(-?[\d.]+)"
rect = re.compile(rf"RECT\s+{number}\s+{number}\s+{number}\s+{number}")

size = re.search(rf"^\s+SIZE\s+{number}\s+BY\s+{number}\s*;", text, re.M)
if not size:
    raise SystemExit(f"{arguments.lef}: no SIZE")
width, height = float(size.group(1)), float(size.group(2))

# each signal pin's shapes on each layer
pins = {}
for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1", text, re.S | re.M):
    body = pin.group(2)
    if re.search(r"USE (POWER|GROUND)", body):
        continue
    for layer, shapes in re.findall(r"LAYER (\S+) ;\n((?:\s+RECT[^\n]*\n)+)", body):
        for shape in rect.finditer(shapes):
            pins.setdefault(layer, []).append(tuple(float(value) for value in shape.groups()))
if not pins:
    raise SystemExit(f"{arguments.lef}: no signal pins found")

start = text.index("\n  OBS\n")
end = text.index("\n  END", start + 1)

# the tool's obstructions, layer by layer, in their order
order = []
kept = {}
layer = None
for line in text[start:end].splitlines(keepends=True):
    named = re.match(r"\s*LAYER (\S+)", line)
    if named:
        layer = named.group(1)
        if layer not in kept:
            order.append(layer)
            kept[layer] = []
    elif layer is not None and rect.search(line):
        kept[layer].append(line)
for name in arguments.whole:
    if name not in kept:
        raise SystemExit(f"{arguments.lef}: the block has no obstruction on {name}")


def whole_layer(name):
    """Rectangles that cover the block on one layer up to its pins."""
    shapes = pins.get(name, [])
    if not shapes:
        return [(0.0, 0.0, width, height)]
    for x0, y0, x1, y1 in shapes:
        if y1 < height - 1e-6:
            raise SystemExit(f"a pin on {name} at ({x0:g}, {y0:g}) does not reach the block's north edge")
    bottom = min(y0 for _, y0, _, _ in shapes)
    result = [(0.0, 0.0, width, bottom)]
    result += [(x0, bottom, x1, y0) for x0, y0, x1, _ in sorted(shapes) if y0 > bottom + 1e-6]
    return result


lines = ["\n  OBS\n"]
summary = []
for name in order:
    lines.append(f"    LAYER {name} ;\n")
    if name in arguments.whole:
        shapes = whole_layer(name)
        lines += [f"      RECT {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;\n" for x0, y0, x1, y1 in shapes]
        summary.append(f"{name} whole" + (f" but {len(pins[name])} pins" if name in pins else ""))
    else:
        lines += kept[name]
open(arguments.output, "w").write(text[:start] + "".join(lines).rstrip("\n") + text[end:])
print("obstructions: " + ", ".join(summary) + "; others as written")
