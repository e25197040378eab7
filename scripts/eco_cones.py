#!/usr/bin/env python3
import argparse
import collections
import glob
import hashlib
import os
import random
import re
import sys

import eco_netlist

parser = argparse.ArgumentParser(description="changed registers of the ECO netlist and the cones that drive them")
parser.add_argument("--eco", required=True, help="synthesized netlist of the patched RTL")
parser.add_argument("--layout", required=True, help="netlist of the routed base database")
parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
parser.add_argument("--words", type=int, default=2048, help="random patterns for each bias")
parser.add_argument("--trials", type=int, default=40, help="pairs of nets tried by simulation in each round")
parser.add_argument("-o", "--output", required=True, help="patch table for the layout script")
parser.add_argument("--report", required=True)
args = parser.parse_args()
sys.setrecursionlimit(100000)

directions = eco_netlist.read_lef_pins(eco_netlist.platform_lefs(args.platform))
libraries = sorted(glob.glob(f"{args.platform}/lib/NLDM/asap7sc7p5t_*_[LS]*VT_SS_nldm_2*.lib*"))
functions = eco_netlist.read_liberty_functions(libraries)
compiled = {}

eco = eco_netlist.read_netlist(args.eco, directions)
layout = eco_netlist.read_netlist(args.layout, directions)

# patterns at three biases, so that wide ands and ors also toggle
WIDTH = 3 * args.words
M = (1 << WIDTH) - 1


def leaf_pattern(key):
    seed = int.from_bytes(hashlib.blake2b(repr(key).encode(), digest_size=8).digest(), "little")
    source = random.Random(seed)
    half = source.getrandbits(args.words)
    high = source.getrandbits(args.words) | source.getrandbits(args.words)
    low = source.getrandbits(args.words) & source.getrandbits(args.words)
    return half | (high << args.words) | (low << (2 * args.words))


def leaf_key(netlist, net):
    if net is None or net.startswith("const"):
        return ("const", net == "const1")
    driver = netlist.driver.get(net)
    if driver is None:
        return ("undriven", net)
    instance, pin = driver
    if instance == "port":
        return ("port", net)
    master = netlist.instances[instance][0]
    if eco_netlist.is_tie(master):
        return ("const", master.startswith("TIEHI"))
    if eco_netlist.is_sequential(master):
        return ("reg", instance, pin)
    return None


def evaluate(master, out_pin, values):
    code = compiled.get((master, out_pin))
    if code is None:
        source = functions.get(master, {}).get(out_pin)
        if source is None:
            sys.exit(f"no function for {master}/{out_pin}")
        code = compile(source, master, "eval")
        compiled[(master, out_pin)] = code
    return eval(code, {"M": M}, {"v": values})


def simulate(netlist):
    values = {}
    keys = {}
    visiting = set()
    order = []
    for root in list(netlist.driver) + list(netlist.loads):
        stack = [root]
        while stack:
            net = stack[-1]
            if net in values:
                stack.pop()
                continue
            key = leaf_key(netlist, net)
            if key is not None:
                keys[net] = key
                if key[0] == "const":
                    values[net] = M if key[1] else 0
                else:
                    values[net] = leaf_pattern(key)
                stack.pop()
                continue
            instance, out_pin = netlist.driver[net]
            master, pins = netlist.instances[instance]
            inputs = {pin: input_net for pin, input_net in pins.items()
                      if directions[master].get(pin) != "OUTPUT"}
            pending = [input_net for input_net in inputs.values() if input_net not in values]
            if pending:
                if any(input_net in visiting for input_net in pending):
                    sys.exit(f"combinational loop at {instance}")
                visiting.add(net)
                stack.extend(pending)
                continue
            visiting.discard(net)
            stack.pop()
            values[net] = evaluate(master, out_pin, {pin: values[input_net] for pin, input_net in inputs.items()})
            order.append(net)
    return values, keys, order


eco_values, eco_keys, _ = simulate(eco)
layout_values, layout_keys, layout_order = simulate(layout)


def endpoints(netlist):
    found = {}
    for name, (master, pins) in netlist.instances.items():
        if not eco_netlist.is_sequential(master):
            continue
        for pin, net in pins.items():
            if directions[master].get(pin) == "OUTPUT" or pin in ("SI", "SE"):
                continue
            found[(name, pin)] = net
    for port in netlist.outputs:
        if port.startswith("scan_out"):
            continue
        found[("port", port)] = netlist.aliases.get(port, port)
    return found


eco_ends = endpoints(eco)
layout_ends = endpoints(layout)
new_registers = sorted(name for name, (master, _) in eco.instances.items()
                       if eco_netlist.is_sequential(master) and name not in layout.instances)
removed_registers = sorted(name for name, (master, _) in layout.instances.items()
                           if eco_netlist.is_sequential(master) and name not in eco.instances
                           and not name.startswith("spare_"))
def differing(values):
    found = []
    for end, net in sorted(eco_ends.items()):
        if end[0] in new_registers:
            continue
        if end not in layout_ends:
            sys.exit(f"endpoint {end} of the ECO netlist is not in the layout")
        if eco_values.get(net, 0) != values.get(layout_ends[end], 0):
            found.append(end)
    return found


changed = differing(layout_values)
first_changed = list(changed)
for end in changed:
    if end[1] == "CLK" or end[0] == "port":
        print(f"changed endpoint {end} is a clock pin or a port, which this patch does not rewire")
if any(end[1] == "CLK" or end[0] == "port" for end in changed):
    sys.exit(1)


def unit_prefix(name):
    return name[:name.rindex("\\/") + 2] if "\\/" in name else ""


# layout structure: the order of evaluation, gate outputs behind each net, endpoints on each net
layout_rank = {net: rank for rank, net in enumerate(layout_order)}
layout_fanout = collections.defaultdict(list)
for net, loads in layout.loads.items():
    for instance, pin in loads:
        master, pins = layout.instances[instance]
        if eco_netlist.is_sequential(master):
            continue
        for out_pin, out_net in pins.items():
            if directions[master].get(out_pin) == "OUTPUT" and out_net is not None:
                layout_fanout[net].append(out_net)
ends_on_net = collections.defaultdict(list)
for end, net in layout_ends.items():
    ends_on_net[net].append(end)


def layout_gate_value(net, values, pin_values):
    instance, out_pin = layout.driver[net]
    master, pins = layout.instances[instance]
    inputs = {pin: pin_values.get((instance, pin), values.get(input_net, layout_values.get(input_net, 0)))
              for pin, input_net in pins.items() if directions[master].get(pin) != "OUTPUT"}
    return evaluate(master, out_pin, inputs)


def propagate(overrides, pin_values=None):
    import heapq
    pin_values = pin_values or {}
    values = dict(overrides)
    heap = []
    for net in overrides:
        for out_net in layout_fanout[net]:
            if out_net in layout_rank:
                heapq.heappush(heap, (layout_rank[out_net], out_net))
    for instance, pin in pin_values:
        master, pins = layout.instances[instance]
        for out_pin, out_net in pins.items():
            if directions[master].get(out_pin) == "OUTPUT" and out_net in layout_rank:
                heapq.heappush(heap, (layout_rank[out_net], out_net))
    seen = set()
    while heap:
        _, net = heapq.heappop(heap)
        if net in seen or net in overrides:
            continue
        seen.add(net)
        value = layout_gate_value(net, values, pin_values)
        if value == layout_values[net]:
            continue
        values[net] = value
        for out_net in layout_fanout[net]:
            if out_net in layout_rank:
                heapq.heappush(heap, (layout_rank[out_net], out_net))
    return values


def structural_fanout(net):
    found = set()
    stack = [net]
    while stack:
        item = stack.pop()
        for out_net in layout_fanout[item]:
            if out_net not in found:
                found.add(out_net)
                stack.append(out_net)
    return found


def layout_index():
    index = {}
    for net, value in layout_values.items():
        ones = value.bit_count()
        if ones < WIDTH // 64 or ones > WIDTH - WIDTH // 64:
            continue
        driver = layout.driver.get(net)
        rank = 1
        if driver and driver[0] != "port" and eco_netlist.is_buffer(layout.instances[driver[0]][0]):
            rank = 2
        best = index.get(value)
        if best is None or rank < best[0]:
            index[value] = (rank, net)
    return index


def matched(net, index):
    key = eco_keys.get(net)
    if key is not None:
        return key[0] != "reg" or key[1] not in new_registers
    value = eco_values[net]
    return value in index or (M ^ value) in index


def fanin(netlist, keys, roots):
    found = set()
    stack = list(roots)
    while stack:
        net = stack.pop()
        if net in found or net is None:
            continue
        found.add(net)
        if net in keys:
            continue
        instance, _ = netlist.driver.get(net, (None, None))
        if instance is None or instance == "port":
            continue
        master, pins = netlist.instances[instance]
        for pin, input_net in pins.items():
            if directions[master].get(pin) != "OUTPUT":
                stack.append(input_net)
    return found


# rectification: a layout net whose function the patch changes takes a new driver, so that its loads,
# buffers and hold cells stay; each candidate is tried by simulation and kept only where it mends endpoints
# and spoils none
def support(netlist, keys, net):
    return {keys[item] for item in fanin(netlist, keys, [net]) if item in keys and keys[item][0] != "const"}


def judge(values, changed_set):
    mended = 0
    spoiled = 0
    for changed_net in values:
        for end in ends_on_net.get(changed_net, []):
            if end not in eco_ends:
                continue
            agrees = eco_values.get(eco_ends[end], 0) == values[changed_net]
            if end in changed_set and agrees:
                mended += 1
            elif end not in changed_set and not agrees:
                spoiled += 1
    return mended, spoiled


# a register or port that the patched function no longer reads: its pins in the changed cones are tied to the
# constant that keeps the rest of the function, the smallest change that mends those endpoints
ties = []
tied_pins = {}
leaf_nets = collections.defaultdict(list)
for net, key in layout_keys.items():
    leaf_nets[key].append(net)
for round_number in range(32):
    if not changed:
        break
    changed_set = set(changed)
    dropped = collections.Counter()
    for end in changed:
        for key in support(layout, layout_keys, layout_ends[end]) - support(eco, eco_keys, eco_ends[end]):
            dropped[key] += 1
    layout_cone = fanin(layout, layout_keys, [layout_ends[end] for end in changed])
    # single registers first, then each register bus as a whole
    groups = collections.defaultdict(list)
    for key in dropped:
        groups[(key,)].append(key)
        if key[0] == "reg":
            groups[("bus", re.sub(r"\\\[\d+\\\](?=\$)", "", key[1]))].append(key)
    best = None
    for group, keys in groups.items():
        if len(keys) == 1 and group[0] == "bus":
            continue
        pins = [(instance, pin) for key in keys for net in leaf_nets[key] for instance, pin in layout.loads.get(net, [])
                if not eco_netlist.is_sequential(layout.instances[instance][0])
                and any(out_net in layout_cone for out_pin, out_net in layout.instances[instance][1].items()
                        if directions[layout.instances[instance][0]].get(out_pin) == "OUTPUT")]
        pins = [item for item in pins if item not in tied_pins]
        if not pins:
            continue
        for constant in (0, M):
            values = propagate({}, {**tied_pins, **{item: constant for item in pins}})
            mended, spoiled = judge(values, changed_set)
            if spoiled == 0 and mended > 0 and (best is None or mended > best[0]):
                best = (mended, keys[0] if len(keys) == 1 else ("bus", group[1]), pins, constant, values)
    if best is None:
        break
    mended, key, pins, constant, values = best
    for item in pins:
        tied_pins[item] = constant
        ties.append((*item, 1 if constant else 0))
    layout_values.update(values)
    changed = differing(layout_values)
    print(f"tie round {round_number}: {len(pins)} pins read from {key[1]} tied to {1 if constant else 0}, "
          f"{mended} endpoints mended, {len(changed)} left")

patches = []
layout_by_value = layout_index()
for round_number in range(64):
    if not changed:
        break
    eco_cone = fanin(eco, eco_keys, [eco_ends[end] for end in changed])
    layout_cone = fanin(layout, layout_keys, [layout_ends[end] for end in changed])
    layout_cone = [net for net in layout_cone if net in layout_rank]
    unmatched = [net for net in eco_cone if net not in eco_keys and not matched(net, layout_by_value)]
    pairs = []
    for net in unmatched:
        value = eco_values[net]
        scored = []
        for candidate in layout_cone:
            layout_value = layout_values[candidate]
            scored.append(((layout_value ^ value).bit_count(), candidate, True))
            scored.append(((layout_value ^ value ^ M).bit_count(), candidate, False))
        scored.sort()
        pairs.extend((distance, net, candidate, direct) for distance, candidate, direct in scored[:3])
    pairs.sort()
    changed_set = set(changed)
    best = None
    for distance, net, candidate, direct in pairs[:args.trials]:
        value = eco_values[net]
        values = propagate({candidate: value if direct else M ^ value})
        mended = 0
        spoiled = 0
        for changed_net in values:
            for end in ends_on_net.get(changed_net, []):
                if end not in eco_ends:
                    continue
                agrees = eco_values.get(eco_ends[end], 0) == values[changed_net]
                if end in changed_set and agrees:
                    mended += 1
                elif end not in changed_set and not agrees:
                    spoiled += 1
        if spoiled == 0 and mended > 0 and (best is None or mended > best[0]):
            best = (mended, net, candidate, direct, values)
    if best is None:
        break
    mended, net, candidate, direct, values = best
    patches.append((net, candidate, direct, structural_fanout(candidate) | {candidate}))
    layout_values.update(values)
    layout_by_value = layout_index()
    changed = differing(layout_values)
    print(f"round {round_number}: {candidate} takes the function of {net}, {mended} endpoints mended, "
          f"{len(changed)} left")

cells = []
cell_pins = []
drivers = []
resolved = {}
counter = collections.Counter()
reused = set()


def new_name(prefix, kind):
    counter[(prefix, kind)] += 1
    return f"{prefix}eco_{kind}{counter[(prefix, kind)]}"


excluded_resolved = collections.defaultdict(dict)


def resolve(net, excluded):
    cache = excluded_resolved[id(excluded)] if excluded else resolved
    if net in cache:
        return cache[net]
    value = eco_values[net]
    key = eco_keys.get(net)
    if key is not None and key[0] == "const":
        return ("const", "1" if key[1] else "0")
    if key is not None and key[0] == "port":
        return ("db", net)
    if key is not None and key[0] == "reg" and key[1] not in new_registers:
        return ("db", layout.instances[key[1]][1][key[2]])
    match = layout_by_value.get(value)
    if match is not None and key is None and match[1] not in excluded:
        reused.add(match[1])
        return ("db", match[1])
    instance, out_pin = eco.driver[net]
    master, pins = eco.instances[instance]
    if instance in new_registers and instance in {name for name, _, _ in cells}:
        return resolved[net]
    if instance not in new_registers:
        complement = layout_by_value.get(M ^ value)
        if complement is not None and complement[1] not in excluded and not eco_netlist.is_inverter(master):
            inverter = new_name(unit_prefix(instance), "inv")
            output = new_name(unit_prefix(instance), "net")
            cells.append((inverter, "INVx1_ASAP7_75t_L", instance))
            cell_pins.append((inverter, "A", "db", complement[1]))
            cell_pins.append((inverter, "Y", "new", output))
            reused.add(complement[1])
            cache[net] = ("new", output)
            return cache[net]
    output = new_name(unit_prefix(instance), "net")
    cache[net] = ("new", output)
    if instance in new_registers:
        resolved[net] = cache[net]
    copy_gate(net, ("new", output), excluded)
    return cache[net]


def copy_gate(net, output, excluded):
    instance, out_pin = eco.driver[net]
    master, pins = eco.instances[instance]
    cell_name = instance if instance in new_registers else new_name(unit_prefix(instance), "cell")
    cells.append((cell_name, master, instance))
    for pin, pin_net in sorted(pins.items()):
        if pin_net is None or (pin == "CLK" and instance in new_registers):
            continue
        if directions[master].get(pin) == "OUTPUT":
            target = output if pin_net == net else resolve(pin_net, excluded)
            cell_pins.append((cell_name, pin, *target))
            continue
        cell_pins.append((cell_name, pin, *resolve(pin_net, excluded)))


# new drivers of the rectified nets, built from nets outside their own fan-out
for net, candidate, direct, excluded in patches:
    drivers.append(candidate)
    if direct:
        copy_gate(net, ("db", candidate), excluded)
    else:
        instance = eco.driver[net][0]
        output = new_name(unit_prefix(instance), "net")
        copy_gate(net, ("new", output), excluded)
        inverter = new_name(unit_prefix(instance), "inv")
        cells.append((inverter, "INVx1_ASAP7_75t_L", instance))
        cell_pins.append((inverter, "A", "new", output))
        cell_pins.append((inverter, "Y", "db", candidate))

# endpoints that still differ take a copy of their cone
reconnect = []
copied = {}
for end in changed:
    instance, pin = end
    before = len(cells)
    kind, target = resolve(eco_ends[end], set())
    reconnect.append((instance, pin, kind, target))
    copied[end] = len(cells) - before
created = {name for name, _, _ in cells}
new_registers = [register for register in new_registers if register in created]

# each new flop takes a clock leaf of registers on the same clock in its own unit
clock_sinks = {}
for register in new_registers:
    master, pins = eco.instances[register]
    clock_value = eco_values[pins["CLK"]]
    prefix = unit_prefix(register)
    sinks = [name for name, (layout_master, layout_pins) in layout.instances.items()
             if layout_master.startswith(("SDF", "DFF")) and name.startswith(prefix)
             and layout_values.get(layout_pins.get("CLK"), -1) == clock_value]
    if not sinks:
        sys.exit(f"no register of {prefix} shares the clock of {register}")
    clock_sinks[register] = sinks

with open(args.output, "w") as table:
    for name, master, source in cells:
        table.write(f"cell\t{name}\t{master}\t{source}\n")
    for net in drivers:
        table.write(f"driver\t{net}\n")
    for instance, pin, constant in ties:
        table.write(f"tie\t{instance}\t{pin}\t{constant}\n")
    for name, pin, kind, net in cell_pins:
        table.write(f"pin\t{name}\t{pin}\t{kind}\t{net}\n")
    for instance, pin, kind, net in reconnect:
        table.write(f"endpoint\t{instance}\t{pin}\t{kind}\t{net}\n")
    for register, sinks in clock_sinks.items():
        table.write(f"clock\t{register}\t" + "\t".join(sinks) + "\n")

with open(args.report, "w") as report:
    def line(text):
        report.write(text + "\n")
        print(text)
    line(f"ECO netlist {len(eco.instances)} cells, layout netlist {len(layout.instances)} cells")
    line(f"endpoints compared {len(eco_ends)}, changed {len(first_changed)}")
    line(f"new registers {len(new_registers)}, registers the ECO netlist no longer has {len(removed_registers)}")
    for register in new_registers:
        line(f"new register {register}")
    for register in removed_registers:
        line(f"register left in place {register}")
    for instance, pin, constant in ties:
        line(f"tied to {constant}: {instance}/{pin}")
    for net, candidate, direct, _ in patches:
        line(f"new driver of {candidate} ({'same' if direct else 'inverted'} polarity as {net})")
    for instance, pin, kind, net in reconnect:
        line(f"cone copied to {instance}/{pin}: {copied[(instance, pin)]} cells")
    masters = collections.Counter(master for _, master, _ in cells)
    line(f"cells added {len(cells)}: " + ", ".join(f"{master} {count}" for master, count in masters.most_common()))
    line(f"layout nets taken over {len(reused)}")
