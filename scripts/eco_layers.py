#!/usr/bin/env python3
import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser(description="metal and via layers whose wiring differs between two routed DEFs")
parser.add_argument("--base", required=True, help="DEF of the routed base")
parser.add_argument("--eco", required=True, help="DEF of the ECO revision")
args = parser.parse_args()

LAYER = re.compile(r"\b(M\d+|V\d+)\b")
VIA = re.compile(r"\b(VIA\d+\w*|M\d+_M\d+\w*)\b")


def routed_nets(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"FAIL {error}")
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"FAIL {path} has no NETS section")
    nets = {}
    for statement in text[start:end].split(";"):
        statement = statement.strip()
        if not statement.startswith("- "):
            continue
        name = statement.split()[1]
        wiring = statement.find("+ ROUTED")
        nets[name] = statement[wiring:] if wiring >= 0 else ""
    return nets


def layers(wiring):
    found = collections.Counter()
    for segment in re.split(r"\bNEW\b|\+ ROUTED", wiring):
        names = LAYER.findall(segment)
        if names:
            found[names[0]] += 1
        for via in VIA.findall(segment):
            found[f"via {via}"] += 1
    return found


base = routed_nets(args.base)
eco = routed_nets(args.eco)
changed = sorted(name for name in set(base) | set(eco) if base.get(name) != eco.get(name))
before = collections.Counter()
after = collections.Counter()
for name in changed:
    before.update(layers(base.get(name, "")))
    after.update(layers(eco.get(name, "")))
print(f"nets whose wiring differs: {len(changed)} (new {len(set(eco) - set(base))}, gone {len(set(base) - set(eco))})")
print(f"{'layer or via':<24} {'base':>8} {'eco':>8}")
for key in sorted(set(before) | set(after), key=lambda item: (item.startswith("via"), item)):
    print(f"{key:<24} {before[key]:>8} {after[key]:>8}")
