#!/usr/bin/env python3
import argparse
import collections
import os

import eco_netlist

parser = argparse.ArgumentParser(description="cells and flops of the ECO netlist against the base netlist")
parser.add_argument("--base", required=True)
parser.add_argument("--eco", required=True)
parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
args = parser.parse_args()

directions = eco_netlist.read_lef_pins(eco_netlist.platform_lefs(args.platform))


def unit(name):
    return name.rsplit("/", 1)[0] if "/" in name else "(top)"


def tally(path):
    netlist = eco_netlist.read_netlist(path, directions)
    cells = collections.Counter()
    flops = collections.Counter()
    names = set()
    for name, (master, pins) in netlist.instances.items():
        if eco_netlist.is_physical(master):
            continue
        top = unit(name).split("/")[0]
        cells[top] += 1
        if master.startswith(("DFF", "SDF")):
            flops[top] += 1
            names.add(name)
    return cells, flops, names


base_cells, base_flops, base_names = tally(args.base)
eco_cells, eco_flops, eco_names = tally(args.eco)
print(f"{'unit':32} {'base cells':>10} {'eco cells':>10} {'change':>7} {'base flops':>10} {'eco flops':>10}")
for top in sorted(set(base_cells) | set(eco_cells)):
    change = eco_cells[top] - base_cells[top]
    if change or eco_flops[top] != base_flops[top]:
        print(f"{top:32} {base_cells[top]:10} {eco_cells[top]:10} {change:+7} {base_flops[top]:10} {eco_flops[top]:10}")
total_base = sum(base_cells.values())
total_eco = sum(eco_cells.values())
print(f"{'total':32} {total_base:10} {total_eco:10} {total_eco - total_base:+7} "
      f"{sum(base_flops.values()):10} {sum(eco_flops.values()):10}")
for name in sorted(eco_names - base_names):
    print(f"new flop {name}")
for name in sorted(base_names - eco_names):
    print(f"removed flop {name}")
