#!/usr/bin/env python3
# odb comes with OpenROAD, so this runs as: openroad -python -exit tests/cases/spares_bad/break_spares.py [options]
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))

import odb
from check_floorplan import load, plain

parser = argparse.ArgumentParser(
    description="bad input of the spare check: a placed DEF with one spare removed, one resized, one input "
                "taken off its tie and one spare flop clocked from a clock gate")
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--remove", required=True, metavar="INSTANCE")
parser.add_argument("--resize", required=True, metavar="INSTANCE:MASTER")
parser.add_argument("--untie", required=True, metavar="INSTANCE:PIN")
parser.add_argument("--gate-clock", required=True, metavar="INSTANCE")
parser.add_argument("--remove-kind", metavar="KIND", help="every spare of this kind removed")
parser.add_argument("--shift-cluster", metavar="CLUSTER:UM", help="a whole cluster moved east by this much")
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args(sys.argv[1:])

db, block = load(args.def_path)


def instance(name):
    inst = block.findInst(name)
    if inst is None:
        sys.exit(f"no instance {name}")
    return inst


def nearest(inst, candidates):
    x, y = inst.getLocation()
    return min(candidates, key=lambda other: abs(other.getLocation()[0] - x) + abs(other.getLocation()[1] - y))


# removed spare
odb.dbInst_destroy(instance(args.remove))
print(f"{args.remove} removed")

# resized spare
name, _, master_name = args.resize.partition(":")
master = db.findMaster(master_name)
if master is None:
    sys.exit(f"no master {master_name}")
inst = instance(name)
old = inst.getMaster().getName()
if not inst.swapMaster(master):
    sys.exit(f"{name} cannot take {master_name}")
print(f"{name} resized from {old} to {master_name}")

# spare input on the output net of the nearest function cell
name, _, pin = args.untie.partition(":")
inst = instance(name)
iterm = inst.findITerm(pin)
if iterm is None:
    sys.exit(f"{name} has no pin {pin}")
drivers = [other for other in block.getInsts()
           if not plain(other.getName()).startswith("spare_") and not other.getMaster().isBlock()
           and any(out.isOutputSignal() and out.getNet() is not None and out.getNet().getSigType() == "SIGNAL"
                   for out in other.getITerms())]
driver = nearest(inst, drivers)
net = next(out.getNet() for out in driver.getITerms() if out.isOutputSignal() and out.getNet() is not None)
iterm.disconnect()
iterm.connect(net)
print(f"{name}/{pin} moved onto {plain(net.getName())}, the output of {plain(driver.getName())}")

# spare flop clock on the output of the nearest clock gate
inst = instance(args.gate_clock)
gates = [other for other in block.getInsts() if other.getMaster().getName().startswith("ICG")
         and other.findITerm("GCLK") is not None and other.findITerm("GCLK").getNet() is not None]
if not gates:
    sys.exit("the DEF holds no clock gate with a connected output")
gate = nearest(inst, gates)
clock = inst.findITerm("CLK")
clock.disconnect()
clock.connect(gate.findITerm("GCLK").getNet())
print(f"{args.gate_clock}/CLK moved onto {plain(gate.findITerm('GCLK').getNet().getName())}, "
      f"the output of {plain(gate.getName())}")

# every spare of one kind gone, so that no cell finds one near
if args.remove_kind:
    gone = [inst for inst in block.getInsts() if plain(inst.getName()).startswith("spare_")
            and f"_{args.remove_kind}_" in plain(inst.getName())]
    for inst in gone:
        odb.dbInst_destroy(inst)
    print(f"{len(gone)} spares of kind {args.remove_kind} removed")

# a cluster carried away from its anchor
if args.shift_cluster:
    cluster, _, distance = args.shift_cluster.partition(":")
    step = int(float(distance) * block.getDbUnitsPerMicron())
    moved = [inst for inst in block.getInsts() if plain(inst.getName()).startswith(f"spare_{cluster}_")]
    for inst in moved:
        x, y = inst.getLocation()
        inst.setLocation(x + step, y)
    print(f"{len(moved)} cells of cluster {cluster} moved {distance} um east")

odb.write_def(block, args.output)
print(f"wrote {args.output}")
sys.stdout.flush()
os._exit(0)
