#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(
    description="bad input of the floorplan check: a placed DEF with one instance moved or one pin placed elsewhere")
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--move", nargs=3, metavar=("INSTANCE", "DX", "DY"), help="shift in um")
parser.add_argument("--pin", nargs=3, metavar=("PORT", "X", "Y"), help="new pin location in um")
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()
if bool(args.move) == bool(args.pin):
    sys.exit("give --move or --pin")

text = open(args.def_path).read()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
if not units:
    sys.exit(f"{args.def_path} has no UNITS line")
scale = int(units.group(1))


# names as the DEF writes them, with brackets and the hierarchy divider escaped
def escaped(name):
    return re.escape(re.sub(r"([\[\]/])", r"\\\1", name))


if args.move:
    name, dx, dy = args.move[0], round(float(args.move[1]) * scale), round(float(args.move[2]) * scale)
    section = re.search(r"^COMPONENTS \d+ ;.*?^END COMPONENTS", text, re.M | re.S)
    component = re.compile(r"^(\s*- " + escaped(name) + r" \S+ [^;]*?\+ (?:FIXED|PLACED|FIRM) \( )(-?\d+) (-?\d+)( \))",
                           re.M | re.S)
    match = component.search(text, section.start(), section.end())
    if not match:
        sys.exit(f"no placed component {name}")
    x, y = int(match.group(2)) + dx, int(match.group(3)) + dy
else:
    name, x, y = args.pin[0], round(float(args.pin[1]) * scale), round(float(args.pin[2]) * scale)
    section = re.search(r"^PINS \d+ ;.*?^END PINS", text, re.M | re.S)
    pin = re.compile(r"^(\s*- " + re.escape(name) + r" \+ NET [^;]*?\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \))",
                     re.M | re.S)
    match = pin.search(text, section.start(), section.end())
    if not match:
        sys.exit(f"no placed pin {name}")

text = text[:match.start(2)] + f"{x} {y}" + text[match.end(3):]
print(f"{name}: ({match.group(2)} {match.group(3)}) becomes ({x} {y})")
with open(args.output, "w") as out:
    out.write(text)
