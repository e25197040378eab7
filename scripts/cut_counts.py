#!/usr/bin/env python3
# odb comes with OpenROAD, so this runs as: openroad -python -exit scripts/cut_counts.py --def DEF --lef LEF ...
import argparse
import bisect
import os
import re
import sys

import odb

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LEF_DIR = os.path.join(FLOW_HOME, "platforms", "asap7", "lef")
PLATFORM_LEFS = ["asap7_tech_1x_201209.lef"] + [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")] + [
    "fakeram_256x128.lef", "fakeram_256x64.lef", "fakeram7_64x256.lef"]
BLOCK_LEF = "build/mqe8/chain_walker/views/mqe_chain_walker.lef"
BLOCK_MASTER = "mqe_chain_walker"
LANE_NAME = re.compile(r"^g_lane\\?\[(\d+)\\?\]\.u_chain$")
CROSSING_LAYERS = {"vertical cut": ("M2", "M4", "M6"), "horizontal cut": ("M3", "M5", "M7")}
PIN_LAYERS = ("M5", "M7")
# layers that the block leaves to the top, which routes over the blocks on them
TOP_LAYERS_OVER_BLOCKS = ("M6",)
# a horizontal cut is measured this far inside the band, clear of the shapes that end on its edge
INSIDE_UM = 0.27
# blocks closer than this stand side by side, with one cut between them
GAP_UM = 1.0
PASS_THROUGH = re.compile(r"^(BUF|INV|HB|CKINV|CKBUF)")
SEQUENTIAL = re.compile(r"^(SDF|DFF|ICG|DHL|DLL)")
# repeated wire on M5 to M7 and one LVT gate at SS, both with the 5% derate
WIRE_PS_PER_UM = 0.63
GATE_PS = 29


class CannotRun(Exception):
    pass


def load(def_path, lefs):
    db = odb.dbDatabase.create()
    for lef in lefs:
        if not os.path.isfile(lef):
            raise CannotRun(f"no LEF {lef}")
        odb.read_lef(db, lef)
    if not os.path.isfile(def_path):
        raise CannotRun(f"no placed DEF {def_path}")
    chip = odb.read_def(db.getTech(), def_path)
    if chip is None or chip.getBlock() is None:
        raise CannotRun(f"{def_path} could not be read")
    return db, chip.getBlock()


def placed_box(inst, box):
    # master coordinates to the die, for the orientations that macros take
    master = inst.getMaster()
    width = master.getWidth()
    height = master.getHeight()
    left = inst.getBBox().xMin()
    bottom = inst.getBBox().yMin()
    orient = inst.getOrient()
    xs = (box.xMin(), box.xMax())
    ys = (box.yMin(), box.yMax())
    if orient in ("MY", "R180"):
        xs = (width - xs[1], width - xs[0])
    if orient in ("MX", "R180"):
        ys = (height - ys[1], height - ys[0])
    if orient not in ("R0", "MX", "MY", "R180"):
        raise CannotRun(f"{inst.getName()} has orientation {orient}")
    return (left + xs[0], bottom + ys[0], left + xs[1], bottom + ys[1])


def shapes_by_layer(block, names):
    shapes = {name: [] for name in names}

    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        for box in master.getObstructions():
            layer = box.getTechLayer()
            if layer is not None and layer.getName() in shapes:
                shapes[layer.getName()].append(placed_box(inst, box))

    for net in block.getNets():
        if not net.isSpecial():
            continue
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    via = sbox.getTechVia() or sbox.getBlockVia()
                    origin_x, origin_y = sbox.getViaXY()
                    for box in via.getBoxes():
                        layer = box.getTechLayer()
                        if layer is not None and layer.getName() in shapes:
                            shapes[layer.getName()].append((origin_x + box.xMin(), origin_y + box.yMin(),
                                                            origin_x + box.xMax(), origin_y + box.yMax()))
                elif sbox.getTechLayer().getName() in shapes:
                    shapes[sbox.getTechLayer().getName()].append((sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()))

    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        layer = box.getTechLayer()
        if layer is not None and layer.getName() in shapes:
            shapes[layer.getName()].append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return shapes


def block_shapes(block, names):
    # each block's obstructions by layer, placed
    shapes = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() != BLOCK_MASTER:
            continue
        own = shapes.setdefault(inst.getName(), {name: [] for name in names})
        for box in master.getObstructions():
            layer = box.getTechLayer()
            if layer is not None and layer.getName() in own:
                own[layer.getName()].append(placed_box(inst, box))
    return shapes


def merge(intervals):
    merged = []
    for start, end in sorted(intervals):
        if merged and start <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], end)
        else:
            merged.append([start, end])
    return merged


def free_shares(box, own, vertical_cut, positions, keep):
    # for each track over a block, the share of the block's width across the cut along which it is free
    low, high = (box.xMin(), box.xMax()) if vertical_cut else (box.yMin(), box.yMax())
    pieces = {}
    for x_low, y_low, x_high, y_high in own:
        across = (y_low, y_high) if vertical_cut else (x_low, x_high)
        along = (x_low, x_high) if vertical_cut else (y_low, y_high)
        first = bisect.bisect_right(positions, across[0] - keep)
        last = bisect.bisect_left(positions, across[1] + keep)
        for position in positions[first:last]:
            pieces.setdefault(position, []).append((max(low, along[0] - keep), min(high, along[1] + keep)))
    return {position: 1.0 - sum(end - start for start, end in merge(pieces.get(position, []))) / (high - low)
            for position in positions}


def free_tracks(block, name, shapes, vertical_cut, at, low, high, touched=()):
    # tracks that cross the cut line between low and high, less those that a minimum wire cannot use beside a shape
    layer = block.getTech().findLayer(name)
    grid = block.findTrackGrid(layer)
    if grid is None:
        raise CannotRun(f"no track grid on {name}")
    positions = sorted(set(grid.getGridY() if vertical_cut else grid.getGridX()))
    positions = positions[bisect.bisect_left(positions, low):bisect.bisect_right(positions, high)]
    keep = layer.getWidth() // 2 + layer.getSpacing()
    blocked = []
    for x_low, y_low, x_high, y_high in shapes[name]:
        across = (x_low, x_high) if vertical_cut else (y_low, y_high)
        along = (y_low, y_high) if vertical_cut else (x_low, x_high)
        if across[0] - keep < at < across[1] + keep:
            blocked.append((along[0] - keep, along[1] + keep))
    merged = merge(blocked)
    starts = [start for start, _ in merged]

    # Over a block that the cut touches, only the layers that the block leaves to the top count, each track by
    # the share of the block's width along which it is free. The block's own wires leave short pieces of the
    # other layers, which no wire across the block can use.
    shares = []
    spans = []
    for box, own in touched:
        span = (box.yMin(), box.yMax()) if vertical_cut else (box.xMin(), box.xMax())
        spans.append(span)
        if name in TOP_LAYERS_OVER_BLOCKS:
            shares.append(free_shares(box, own[name], vertical_cut, positions, keep))
    count = 0.0
    for position in positions:
        over = [index for index, span in enumerate(spans) if span[0] <= position <= span[1]]
        if over:
            if shares:
                count += min(shares[index][position] for index in over)
            continue
        index = bisect.bisect_right(starts, position) - 1
        if index < 0 or position >= merged[index][1]:
            count += 1
    return round(count)


def pin_points(block, unit):
    # one point per net pin, in um: the pin's own shapes on macros and blocks, the cell's centre otherwise
    points = {}
    lanes = {}
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        pins = [centre(iterm, unit) for iterm in net.getITerms()]
        for bterm in net.getBTerms():
            box = bterm.getBBox()
            pins.append(((box.xMin() + box.xMax()) / 2 / unit, (box.yMin() + box.yMax()) / 2 / unit))
        for iterm in net.getITerms():
            match = LANE_NAME.match(iterm.getInst().getName())
            if match:
                lanes.setdefault(int(match.group(1)), set()).add(net.getName())
        if len(pins) > 1:
            points[net.getName()] = pins
    return points, lanes


def crossing(points, vertical_cut, at):
    axis = 0 if vertical_cut else 1
    count = 0
    for pins in points.values():
        values = [pin[axis] for pin in pins]
        if min(values) < at <= max(values):
            count += 1
    return count


def centre(iterm, unit):
    inst = iterm.getInst()
    if inst.getMaster().isBlock():
        found, x, y = iterm.getAvgXY()
        if found:
            return x / unit, y / unit
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2 / unit, (box.yMin() + box.yMax()) / 2 / unit


def stage_kind(inst):
    master = inst.getMaster()
    if master.isBlock() or SEQUENTIAL.match(master.getName()):
        return "end"
    return "repeater" if PASS_THROUGH.match(master.getName()) else "gate"


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def estimate(path):
    return WIRE_PS_PER_UM * path[0] + GATE_PS * path[1]


def keep(ends, kind, path):
    if kind not in ends or estimate(path) > estimate(ends[kind]):
        ends[kind] = path


def reach(iterm, unit, forward, through_gates, memo):
    # worst (wire um, gates, end) from a pin to each kind of end: registers and macros, block pins, ports, and the
    # first gate when gates are not passed
    key = (iterm.getId(), forward, through_gates)
    if key in memo:
        return memo[key]
    memo[key] = {}
    ends = {}
    net = iterm.getNet()
    if net is None:
        return ends
    here = centre(iterm, unit)
    if forward:
        others = [other for other in net.getITerms() if other.isInputSignal() and other.getId() != iterm.getId()]
    else:
        others = [other for other in net.getITerms() if other.isOutputSignal()]
    for other in others:
        wire = distance(here, centre(other, unit))
        inst = other.getInst()
        kind = stage_kind(inst)
        name = f"{inst.getName()}/{other.getMTerm().getName()}"
        if kind == "end":
            keep(ends, "block" if inst.getMaster().getName() == BLOCK_MASTER else "register", (wire, 0, name))
            continue
        if kind == "gate" and not through_gates:
            keep(ends, "gate", (wire, 0, name))
            continue
        following = [pin for pin in inst.getITerms() if (pin.isOutputSignal() if forward else pin.isInputSignal())]
        if not following:
            keep(ends, "register", (wire, 0, name))
        for pin in following:
            for end, path in reach(pin, unit, forward, through_gates, memo).items():
                keep(ends, end, (wire + path[0], path[1] + (kind == "gate"), path[2]))
    for bterm in net.getBTerms():
        keep(ends, "port", (0.0, 0, bterm.getName()))
    memo[key] = ends
    return ends


def port_paths(block, unit):
    groups = {}
    memo = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() != BLOCK_MASTER:
            continue
        for iterm in inst.getITerms():
            name = re.sub(r"\[.*", "", iterm.getMTerm().getName())
            if iterm.getNet() is None or iterm.getSigType() in ("POWER", "GROUND") or name == "clk":
                continue
            forward = iterm.isOutputSignal()
            group = groups.setdefault(name, {"direction": "output" if forward else "input", "distances": [],
                                             "ends": {}})
            first = reach(iterm, unit, forward, False, memo)
            if first:
                group["distances"].append(max(path[0] for path in first.values()))
            for end, path in reach(iterm, unit, forward, True, memo).items():
                keep(group["ends"], end, path)
    return groups


def main():
    parser = argparse.ArgumentParser(description="wires across the cuts of the derivative's macro rows")
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF of the top")
    parser.add_argument("--lef", nargs="*", default=None, help="LEFs, tech first (default: platform and block)")
    options = parser.parse_args()

    lefs = options.lef or [os.path.join(LEF_DIR, lef) for lef in PLATFORM_LEFS] + [BLOCK_LEF]
    db, block = load(options.def_path, lefs)
    unit = db.getTech().getDbUnitsPerMicron()
    core = block.getCoreArea()

    walkers = {}
    inst_names = {}
    for inst in block.getInsts():
        match = LANE_NAME.match(inst.getName())
        if match and inst.getMaster().getName() == BLOCK_MASTER:
            walkers[int(match.group(1))] = inst.getBBox()
            inst_names[int(match.group(1))] = inst.getName()
    if not walkers:
        raise CannotRun(f"no {BLOCK_MASTER} instances in {options.def_path}")
    lanes = sorted(walkers)
    boxes_by_name = {inst_names[lane]: walkers[lane] for lane in lanes}

    # band between the blocks' north edge and the lowest macro of the north row, which stands over the blocks
    south = max(box.yMax() for box in walkers.values())
    row_east = max(box.xMax() for box in walkers.values())
    north_row = [inst.getBBox() for inst in block.getInsts()
                 if inst.getMaster().isBlock() and inst.getBBox().yMin() >= south and inst.getBBox().xMin() < row_east]
    if not north_row:
        raise CannotRun("no macro stands north of the blocks")
    north = min(box.yMin() for box in north_row)

    names = sorted(set(CROSSING_LAYERS["vertical cut"] + CROSSING_LAYERS["horizontal cut"]))
    shapes = shapes_by_layer(block, names)
    own_shapes = block_shapes(block, names)
    points, lane_nets = pin_points(block, unit)

    print(f"DEF {options.def_path}")
    print(f"core {core.xMin() / unit:.2f} {core.yMin() / unit:.2f} {core.xMax() / unit:.2f} {core.yMax() / unit:.2f} um, "
          f"band {south / unit:.2f} to {north / unit:.2f} um, {len(points)} signal nets, {len(lanes)} blocks")
    print()

    # vertical cuts at every block edge, across the core's height
    layers = CROSSING_LAYERS["vertical cut"]
    print("\t".join(["cut", "x_um", "nets"] + list(layers) + ["use_pct"]))
    # Blocks closer than GAP_UM make one cut, in the middle of the gap, which touches the blocks on both sides.
    gap = int(GAP_UM * unit)
    edges = []
    for lane in lanes:
        box = walkers[lane]
        name = inst_names[lane]
        for x, label in ((box.xMin(), f"west of lane {lane}"), (box.xMax(), f"east of lane {lane}")):
            if edges and x - edges[-1][0] < gap:
                edges[-1] = ((edges[-1][0] + x) // 2, f"lanes {lane - 1} and {lane}", edges[-1][2] + [name])
            else:
                edges.append((x, label, [name]))
    for x, label, touched in edges:
        nets = crossing(points, True, x / unit)
        sides = [(boxes_by_name[name], own_shapes[name]) for name in touched]
        tracks = [free_tracks(block, name, shapes, True, x, core.yMin(), core.yMax(), sides) for name in layers]
        print("\t".join([label, f"{x / unit:.2f}", str(nets)] + [str(count) for count in tracks]
                        + [f"{100.0 * nets / max(1, sum(tracks)):.0f}"]))
    print()

    # horizontal cuts at the band's edges, across the core's width, and at each block's pin edge
    layers = CROSSING_LAYERS["horizontal cut"]
    inside = int(INSIDE_UM * unit)
    print("\t".join(["cut", "y_um", "nets"] + list(layers) + ["use_pct"]))
    for y, label, measured in ((south, "band south edge", south + inside), (north, "band north edge", north - inside)):
        nets = crossing(points, False, y / unit)
        tracks = [free_tracks(block, name, shapes, False, measured, core.xMin(), core.xMax()) for name in layers]
        print("\t".join([label, f"{y / unit:.2f}", str(nets)] + [str(count) for count in tracks]
                        + [f"{100.0 * nets / max(1, sum(tracks)):.0f}"]))
    print()

    # each block's pins stand on M5 and M7 of its north edge
    print("\t".join(["block", "x_um", "nets"] + list(PIN_LAYERS) + ["use_pct"]))
    for lane in lanes:
        box = walkers[lane]
        nets = len(lane_nets.get(lane, ()))
        tracks = [free_tracks(block, name, shapes, False, south + inside, box.xMin(), box.xMax()) for name in PIN_LAYERS]
        print("\t".join([f"lane {lane}", f"{box.xMin() / unit:.2f}-{box.xMax() / unit:.2f}", str(nets)]
                        + [str(count) for count in tracks] + [f"{100.0 * nets / max(1, sum(tracks)):.0f}"]))
    print()

    # each interface: wire from the block pins to the top's first gate, then the worst path through the top's logic
    # to its registers and macros, to its ports, and for an output back to a block's input
    columns = ["ports", "direction", "nearest_um", "farthest_um"]
    for kind in ("register", "port", "block"):
        columns += [f"{kind}_um", f"{kind}_gates", f"{kind}_ps", f"{kind}_end"]
    print("\t".join(columns))
    for name, group in sorted(port_paths(block, unit).items()):
        fields = [name, group["direction"], f"{min(group['distances']):.1f}", f"{max(group['distances']):.1f}"]
        for kind in ("register", "port", "block"):
            path = group["ends"].get(kind)
            if kind == "block" and group["direction"] == "input":
                path = None
            fields += [f"{path[0]:.1f}", str(path[1]), f"{estimate(path):.0f}", path[2]] if path else ["", "", "", ""]
        print("\t".join(fields))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as problem:
        print(f"ERROR  {problem}")
        sys.exit(1)
