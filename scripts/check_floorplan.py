#!/usr/bin/env python3
# odb comes with OpenROAD, so this runs as: openroad -python -exit scripts/check_floorplan.py [options]
import argparse
import os
import re
import subprocess
import sys
import traceback

import odb

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM_DIR = os.path.join(FLOW_HOME, "platforms", "asap7")
RESULTS = "build/flow/results/asap7/mqe/base"

# outline frozen at RTL freeze, in um: die and core as x and y of two corners
DIE = (0.0, 0.0, 334.04, 224.14)
CORE = (2.16, 2.16, 331.776, 221.67)
DIE_AREA_UM2 = (74860.0, 74880.0)
DIE_ASPECT = (1.47, 1.53)
DERIVED_OUTLINE = ("CORE_UTILIZATION", "CORE_ASPECT_RATIO", "CORE_MARGIN")
# the placed figure includes taps and the placer's repair buffers, which add a few points
PLACED_UTILIZATION = (60.0, 70.0)
CHANNEL_UM = 7.0
FACING_UM = 12.0
SLVT_SHARE = 25.0
CHAIN_COUNT = 32
TOP_SIGNAL_LAYER = "M7"
SUPPLY_LAYERS = {"M8", "M9"}
PIN_LAYER = "M9"
CLOCK_FROM_MIDDLE_UM = 10.0
MACROS_OUTSIDE_LANES = 21

SIDES = [
    ("west", ["host_*"]),
    ("east", ["be_*"]),
    ("south", ["reg_*", "clk", "rst_n", "scan_*", "test_mode"]),
]
RESET_PORTS = {"rst_n", "reg_rst_n"}
PASS_THROUGH = re.compile(r"^(BUF|INV|HB|CKINV|CKBUF)")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
TEST_MODE_GATE = re.compile(r"^AND2x")


class Level:
    def __init__(self, **values):
        self.__dict__.update(values)


# The released block is the default. The eight-lane derivative's outline is not frozen yet, so its die and core
# are held to the flow's settings and to the aspect alone.
LEVELS = {
    "mqe": Level(
        frozen=True, aspect=DIE_ASPECT, placed_utilization=PLACED_UTILIZATION, memories=MACROS_OUTSIDE_LANES,
        lane_banks=2, block=None, blocks=0, rows="band", sides=SIDES, clock="middle",
        clock_tolerance=CLOCK_FROM_MIDDLE_UM, supply_layers=SUPPLY_LAYERS, forbidden_supply_layers=set(),
        pin_layer=PIN_LAYER, chains=CHAIN_COUNT, register_chain=True, test_mode=True, scan_buffers=16),
    # At 8 lanes a chain can end across the die from its scan_out port, and repair puts a long buffer chain on
    # that link, so the trace follows up to 64 cells.
    "mqe8": Level(
        frozen=False, aspect=DIE_ASPECT, placed_utilization=PLACED_UTILIZATION, memories=MACROS_OUTSIDE_LANES,
        lane_banks=0, block="mqe_chain_walker", blocks=8, rows="band", sides=SIDES, clock="channel",
        clock_tolerance=None, supply_layers=SUPPLY_LAYERS, forbidden_supply_layers=set(),
        pin_layer=PIN_LAYER, chains=CHAIN_COUNT, register_chain=True, test_mode=True, scan_buffers=64),
    # The block's outline follows from its walker strip, not from the starting utilization, so its placed
    # range is wider. Its supply pins are the M8 straps that the top's M9 mesh lands on.
    "mqe_chain_walker": Level(
        frozen=False, aspect=None, placed_utilization=(60.0, 75.0), memories=2, lane_banks=0, block=None,
        blocks=0, rows="north", sides=[("north", ["*"])], clock="middle", clock_tolerance=2.0,
        supply_layers={"M8"}, forbidden_supply_layers={"M9"}, pin_layer="M8", chains=3, register_chain=False,
        test_mode=False, scan_buffers=16),
}


class CannotRun(Exception):
    pass


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, name, ok, detail, problems=()):
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")
        for problem in list(problems)[:20]:
            print(f"        {problem}")
        if len(problems) > 20:
            print(f"        ... {len(problems) - 20} more")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def plain(name):
    return name.replace("\\", "")


def glob_match(name, patterns):
    return any(re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) for pattern in patterns)


def flow_settings(config, names):
    if not os.path.isfile(config):
        raise CannotRun(f"no flow settings file {config}")
    marker = "SETTING:"
    text = f"include {config}\ninclude $(PLATFORM_DIR)/config.mk\n"
    text += "".join(f"$(info {marker}{name}=$({name}))\n" for name in names)
    text += "all: ;@:\n"
    environment = dict(os.environ, PLATFORM_DIR=PLATFORM_DIR, FLOW_HOME=FLOW_HOME)
    result = subprocess.run(["make", "--no-print-directory", "-s", "-f", "-"], input=text, text=True,
                            capture_output=True, env=environment, timeout=60)
    if result.returncode != 0:
        raise CannotRun(f"make could not read {config}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        if line.startswith(marker):
            name, _, value = line[len(marker):].partition("=")
            settings[name] = value.strip()
    missing = [name for name in names if name not in settings]
    if missing:
        raise CannotRun(f"settings not printed: {missing}")
    return settings


def register_chains(ports_sdc):
    if not os.path.isfile(ports_sdc):
        raise CannotRun(f"no constraints file {ports_sdc}")
    with open(ports_sdc) as file:
        found = re.findall(r"^set register_chain (\d+)\s*$", file.read(), re.MULTILINE)
    if len(found) != 1:
        raise CannotRun(f"{ports_sdc} does not name the reg_clk scan chain exactly once")
    return {int(found[0])}


def load(def_path, block_lefs=()):
    if not os.path.isfile(def_path):
        raise CannotRun(f"no placed DEF {def_path}")
    lef_dir = os.path.join(PLATFORM_DIR, "lef")
    lefs = ["asap7_tech_1x_201209.lef"]
    lefs += [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
    lefs += ["fakeram_256x128.lef", "fakeram_256x64.lef", "fakeram7_64x256.lef"]
    db = odb.dbDatabase.create()
    for lef in lefs:
        path = os.path.join(lef_dir, lef)
        if not os.path.isfile(path):
            raise CannotRun(f"no LEF {path}")
        odb.read_lef(db, path)
    for path in block_lefs:
        if not os.path.isfile(path):
            raise CannotRun(f"no LEF {path}")
        odb.read_lef(db, path)
    chip = odb.read_def(db.getTech(), def_path)
    if chip is None or chip.getBlock() is None:
        raise CannotRun(f"{def_path} could not be read")
    return db, chip.getBlock()


class Design:
    def __init__(self, db, block):
        self.db = db
        self.block = block
        self.unit = db.getTech().getDbUnitsPerMicron()
        self.die = block.getDieArea()
        self.core = block.getCoreArea()
        self.insts = list(block.getInsts())
        self.macros = [inst for inst in self.insts if inst.getMaster().isBlock()]
        self.cells = [inst for inst in self.insts if not inst.getMaster().isBlock()]

    def um(self, value):
        return value / self.unit


def corners(text):
    try:
        values = tuple(float(value) for value in text.split())
    except ValueError:
        return None
    return values if len(values) == 4 else None


def box_um(design, box):
    return tuple(design.um(value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def same_box(first, second, tolerance):
    return first is not None and all(abs(a - b) <= tolerance for a, b in zip(first, second))


def check_outline(design, settings, level, report):
    if not level.frozen:
        check_set_outline(design, settings, level, report)
        return
    die = box_um(design, design.die)
    core = box_um(design, design.core)
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    area = die_width * die_height
    aspect = die_width / die_height
    grid = 1.0 / design.unit
    problems = []
    if not same_box(die, DIE, grid):
        problems.append("die is ({:.3f} {:.3f}) ({:.3f} {:.3f}), the frozen die is ({:g} {:g}) ({:g} {:g})".format(*die, *DIE))
    if not DIE_AREA_UM2[0] <= area <= DIE_AREA_UM2[1]:
        problems.append(f"die area {area:,.1f} um2 lies outside {DIE_AREA_UM2[0]:,.0f} to {DIE_AREA_UM2[1]:,.0f}")
    if not DIE_ASPECT[0] <= aspect <= DIE_ASPECT[1]:
        problems.append(f"die aspect {aspect:.3f} lies outside {DIE_ASPECT[0]} to {DIE_ASPECT[1]}")
    if not same_box(core, CORE, grid):
        problems.append("rows span ({:.3f} {:.3f}) ({:.3f} {:.3f}), the frozen core is ({:g} {:g}) ({:g} {:g})".format(*core, *CORE))
    for name, frozen in (("DIE_AREA", DIE), ("CORE_AREA", CORE)):
        if not same_box(corners(settings.get(name, "")), frozen, grid):
            problems.append(f"{name} = {settings.get(name)!r}, the frozen outline is {' '.join(f'{value:g}' for value in frozen)}")
    for name in DERIVED_OUTLINE:
        if settings.get(name):
            problems.append(f"{name} = {settings[name]}, but the outline is fixed and may not be derived")
    report.item("outline", not problems,
                f"die {die_width:.2f} x {die_height:.2f} um ({area:,.0f} um2, aspect {aspect:.3f}), "
                f"core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, against the frozen die "
                f"{DIE[2] - DIE[0]:g} x {DIE[3] - DIE[1]:g} um and core {CORE[2] - CORE[0]:g} x {CORE[3] - CORE[1]:g} um",
                problems)


def check_set_outline(design, settings, level, report):
    die = box_um(design, design.die)
    core = box_um(design, design.core)
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    area = die_width * die_height
    aspect = die_width / die_height
    grid = 1.0 / design.unit
    problems = []
    for name, box in (("DIE_AREA", die), ("CORE_AREA", core)):
        setting = corners(settings.get(name, ""))
        if setting is None:
            problems.append(f"{name} = {settings.get(name)!r}, the outline must be given as two corners")
        elif not same_box(box, setting, grid):
            problems.append("{} is ({:.3f} {:.3f}) ({:.3f} {:.3f}), {} = {}".format(
                "die" if name == "DIE_AREA" else "rows span", *box, name, settings[name]))
    if level.aspect and not level.aspect[0] <= aspect <= level.aspect[1]:
        problems.append(f"die aspect {aspect:.3f} lies outside {level.aspect[0]} to {level.aspect[1]}")
    for name in DERIVED_OUTLINE:
        if settings.get(name):
            problems.append(f"{name} = {settings[name]}, but the outline is given and may not be derived")
    aspect_rule = f", aspect within {level.aspect[0]} to {level.aspect[1]}" if level.aspect else ""
    report.item("outline", not problems,
                f"die {die_width:.2f} x {die_height:.2f} um ({area:,.0f} um2, aspect {aspect:.3f}), "
                f"core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, as DIE_AREA and CORE_AREA give"
                f"{aspect_rule}", problems)


def netlist_area(design, netlist):
    masters = {}
    for library in design.db.getLibs():
        for master in library.getMasters():
            masters[master.getName()] = master.getWidth() * master.getHeight()
    used = 0
    count = 0
    with open(netlist) as file:
        for line in file:
            match = re.match(r"\s*(\w+)\s+\S+\s*\(", line)
            if match and match.group(1) in masters:
                used += masters[match.group(1)]
                count += 1
    if count == 0:
        raise CannotRun(f"{netlist} names no cell of the libraries")
    return used, count


def check_utilization(design, netlist, level, report):
    core = design.core.dx() * design.core.dy()
    problems = []
    if os.path.isfile(netlist):
        used, count = netlist_area(design, netlist)
        start = f"{100.0 * used / core:.1f}% at the floorplan ({count} synthesized cells and macros)"
    else:
        start = "unknown"
        problems.append(f"no synthesized netlist {netlist}, so the starting utilization is unknown")
    used = 0
    for inst in design.insts:
        master = inst.getMaster()
        if PHYSICAL_ONLY.match(master.getName()) and not master.getName().startswith("TAPCELL"):
            continue
        used += master.getWidth() * master.getHeight()
    measured = 100.0 * used / core
    low, high = level.placed_utilization
    if not low <= measured <= high:
        problems.append(f"placed utilization {measured:.1f}% lies outside {low:g} to {high:g}%")
    report.item("utilization", not problems,
                f"{start}, {measured:.1f}% placed (cells, taps and macros over the core)", problems)


def signal_pins(inst):
    return [iterm for iterm in inst.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")]


def pin_centre(iterm):
    box = iterm.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def pin_side(inst):
    box = inst.getBBox()
    middle = (box.xMin() + box.xMax()) / 2
    xs = [pin_centre(iterm)[0] for iterm in signal_pins(inst)]
    west = sum(1 for x in xs if x < middle)
    if west and west != len(xs):
        return None
    return "west" if west else "east"


def overlaps(first, second):
    return (first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3])


def box_tuple(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def check_macros(design, settings, level, report):
    names = [plain(inst.getName()) for inst in design.macros]
    lanes = len({match.group(1) for name in names for match in [re.match(r"g_lane\[(\d+)\]\.u_chain/", name)] if match})
    blocks = [inst for inst in design.macros if inst.getMaster().getName() == level.block]
    memories = [inst for inst in design.macros if inst.getMaster().getName() != level.block]
    block_names = {plain(inst.getName()) for inst in blocks}
    problems = []
    if level.lane_banks:
        expected = level.memories + level.lane_banks * lanes
        if len(design.macros) != expected:
            problems.append(f"{len(design.macros)} macros, {expected} expected for {lanes} lanes")
        summary = f"{len(design.macros)} macros for {lanes} lanes"
    else:
        if len(memories) != level.memories:
            problems.append(f"{len(memories)} memories, {level.memories} expected")
        if len(blocks) != level.blocks:
            problems.append(f"{len(blocks)} {level.block} blocks, {level.blocks} expected")
        summary = f"{len(memories)} memories" + (f" and {len(blocks)} {level.block} blocks" if level.block else "")
    core = box_tuple(design.core)
    boxes = {plain(inst.getName()): box_tuple(inst.getBBox()) for inst in design.macros}
    for inst in design.macros:
        name = plain(inst.getName())
        box = boxes[name]
        if not (core[0] <= box[0] and core[1] <= box[1] and box[2] <= core[2] and box[3] <= core[3]):
            problems.append(f"{name} is not inside the core")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            problems.append(f"{name} is {inst.getPlacementStatus()}, not fixed")
    for index, first in enumerate(design.macros):
        for second in design.macros[index + 1:]:
            if overlaps(boxes[plain(first.getName())], boxes[plain(second.getName())]):
                problems.append(f"{plain(first.getName())} overlaps {plain(second.getName())}")
    report.item("macros", not problems, f"{summary}, fixed, inside the core, no overlap", problems)

    if level.block:
        check_blocks(design, blocks, boxes, level, report)

    # pin channels
    channel = CHANNEL_UM * design.unit
    facing = FACING_UM * design.unit
    problems = []
    sides = {}
    for inst in design.macros:
        sides[plain(inst.getName())] = "north" if plain(inst.getName()) in block_names else pin_side(inst)
        if sides[plain(inst.getName())] is None:
            problems.append(f"{plain(inst.getName())} has signal pins on both sides")
    for inst in design.macros:
        name = plain(inst.getName())
        side = sides[name]
        if side is None:
            continue
        box = boxes[name]
        if side == "west":
            front = (box[0] - channel, box[1], box[0], box[3])
            across = (box[0] - facing, box[1], box[0], box[3])
        elif side == "north":
            front = (box[0], box[3], box[2], box[3] + channel)
            across = front
        else:
            front = (box[2], box[1], box[2] + channel, box[3])
            across = (box[2], box[1], box[2] + facing, box[3])
        for other in design.macros:
            other_name = plain(other.getName())
            if other_name == name:
                continue
            if overlaps(front, boxes[other_name]):
                problems.append(f"{other_name} stands in the {CHANNEL_UM:g} um pin channel of {name}")
            elif overlaps(across, boxes[other_name]) and sides[other_name] == side:
                problems.append(f"{name} faces the back of {other_name} across its pin channel")
    report.item("channels", not problems,
                f"every macro's pins face a channel at least {CHANNEL_UM:g} um wide, shared only with a facing macro",
                problems)

    # cell keep-out
    halo_x = float(settings.get("MACRO_ROWS_HALO_X") or 0) * design.unit
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y") or 0) * design.unit
    problems = []
    if halo_x <= 0 or halo_y <= 0:
        problems.append(f"MACRO_ROWS_HALO_X and _Y are {settings.get('MACRO_ROWS_HALO_X')!r} and "
                        f"{settings.get('MACRO_ROWS_HALO_Y')!r}, both must be set above 0")
    grown = [(name, (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y))
             for name, box in boxes.items()]
    grown.sort(key=lambda item: item[1][0])
    for cell in design.cells:
        if cell.getPlacementStatus() in ("NONE", "UNPLACED"):
            continue
        box = box_tuple(cell.getBBox())
        for name, keep_out in grown:
            if keep_out[0] >= box[2]:
                break
            if overlaps(box, keep_out):
                problems.append(f"{plain(cell.getName())} lies within the keep-out of {name}")
    report.item("keep-outs", not problems,
                f"no cell within {design.um(halo_x):g} um (x) or {design.um(halo_y):g} um (y) of a macro", problems)

    # orientation
    middle = (design.core.yMin() + design.core.yMax()) / 2
    facing = "the walker strip" if level.rows == "north" else "the band"
    problems = []
    counts = {}
    for inst in design.macros:
        name = plain(inst.getName())
        box = boxes[name]
        clock = inst.findITerm("clk")
        if clock is None:
            problems.append(f"{name} has no clk pin")
            continue
        clock_y = pin_centre(clock)[1]
        centre = (box[1] + box[3]) / 2
        if level.rows == "north":
            row, good = "south", clock_y > centre
        elif box[1] >= middle:
            row, good = "north", clock_y < centre
        elif box[3] <= middle:
            row, good = "south", clock_y > centre
        else:
            row, good = "middle", True
        counts.setdefault((row, inst.getOrient()), 0)
        counts[(row, inst.getOrient())] += 1
        if not good:
            problems.append(f"{name} ({row}, {inst.getOrient()}) turns its address and clock pins away from {facing}")
    summary = ", ".join(f"{row} {orient} {count}" for (row, orient), count in sorted(counts.items()))
    report.item("orientation", not problems,
                f"address, enable and clock pins face {facing} ({summary})", problems)


def check_blocks(design, blocks, boxes, level, report):
    core = box_tuple(design.core)
    grid = 1
    tolerance = design.unit
    problems = []
    lanes = {}
    for inst in blocks:
        name = plain(inst.getName())
        match = re.fullmatch(r"g_lane\[(\d+)\]\.u_chain", name)
        if not match:
            problems.append(f"{name} is a {level.block} outside the lanes")
            continue
        lanes[int(match.group(1))] = inst
        box = boxes[name]
        if inst.getOrient() != "R0":
            problems.append(f"{name} is {inst.getOrient()}, R0 expected")
        if abs(box[1] - core[1]) > grid:
            problems.append(f"{name} stands {design.um(box[1] - core[1]):.2f} um above the core's south edge, "
                            "not in the south row")
        pins = signal_pins(inst)
        if not pins:
            problems.append(f"{name} has no signal pins")
        away = [plain(iterm.getMTerm().getName()) for iterm in pins if box[3] - pin_centre(iterm)[1] > tolerance]
        if away:
            problems.append(f"{name} has {len(away)} signal pins off its north edge, such as {away[0]}")
    if sorted(lanes) != list(range(level.blocks)):
        problems.append(f"lanes {sorted(lanes)} hold a block, 0 to {level.blocks - 1} expected")
    order = [lanes[lane] for lane in sorted(lanes)]
    for west, east in zip(order, order[1:]):
        if boxes[plain(west.getName())][2] > boxes[plain(east.getName())][0]:
            problems.append(f"{plain(east.getName())} does not stand east of {plain(west.getName())}")
    report.item("blocks", not problems,
                f"{len(blocks)} {level.block} blocks R0 in the south row, lane 0 west, signal pins on their north "
                "edge", problems)


def check_pins(design, level, report):
    die = box_tuple(design.die)
    tolerance = design.unit
    problems = []
    placed = 0
    blocks = sorted((box_tuple(inst.getBBox()) for inst in design.macros if inst.getMaster().getName() == level.block),
                    key=lambda box: box[0])
    if level.clock == "channel":
        if len(blocks) < 2:
            problems.append(f"{len(blocks)} {level.block} blocks, so there is no channel for clk")
            channel = None
        else:
            middle = len(blocks) // 2
            channel = (blocks[middle - 1][2], blocks[middle][0])
    for bterm in design.block.getBTerms():
        name = plain(bterm.getName())
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            problems.append(f"{name} has no pin shape")
            continue
        expected = next((side for side, patterns in level.sides if glob_match(name, patterns)), None)
        if expected is None:
            problems.append(f"{name} belongs to no edge")
            continue
        for box in boxes:
            x = (box.xMin() + box.xMax()) / 2
            y = (box.yMin() + box.yMax()) / 2
            distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
            side = min(distances, key=distances.get)
            if side != expected or distances[side] > tolerance:
                problems.append(f"{name} lies on the {side} edge, {expected} expected")
            if box.getTechLayer().getRoutingLevel() > design.db.getTech().findLayer(TOP_SIGNAL_LAYER).getRoutingLevel():
                problems.append(f"{name} is on {box.getTechLayer().getName()}, above {TOP_SIGNAL_LAYER}")
            if name == "clk" and level.clock == "middle":
                offset = design.um(abs(x - (die[0] + die[2]) / 2))
                if offset > level.clock_tolerance:
                    problems.append(f"clk lies {offset:.1f} um from the middle of the {expected} edge")
            elif name == "clk" and channel is not None:
                if not (channel[0] <= box.xMin() and box.xMax() <= channel[1]):
                    problems.append(f"clk lies at x {design.um(x):.2f} um, outside the channel from "
                                    f"{design.um(channel[0]):.2f} to {design.um(channel[1]):.2f} um")
            elif level.block and expected == "south":
                # the blocks obstruct every signal layer, so no pin can be reached over them
                if any(low < box.xMax() and box.xMin() < high for low, _, high, _ in blocks):
                    problems.append(f"{name} lies over a {level.block} block")
        placed += 1
    if level.sides is SIDES and level.clock == "middle":
        summary = (f"{placed} signal pins: host_* west, be_* east, register port, clocks, resets and scan south, "
                   f"clk within {level.clock_tolerance:g} um of the middle")
    elif level.sides is SIDES:
        summary = (f"{placed} signal pins: host_* west, be_* east, register port, clocks, resets and scan south, "
                   f"clk in the channel between the two middle blocks, no pin over a block")
    else:
        summary = (f"{placed} signal pins, all on the {level.sides[0][0]} edge, "
                   f"clk within {level.clock_tolerance:g} um of its middle")
    report.item("pins", not problems, summary, problems)

    problems = []
    supplies = 0
    for bterm in design.block.getBTerms():
        if bterm.getSigType() not in ("POWER", "GROUND"):
            continue
        supplies += 1
        layers = {box.getTechLayer().getName() for bpin in bterm.getBPins() for box in bpin.getBoxes()}
        if layers != {level.pin_layer}:
            problems.append(f"supply pin {bterm.getName()} is on {sorted(layers) or 'no layer'}, {level.pin_layer} expected")
    if supplies < 2:
        problems.append(f"{supplies} supply pins, VDD and VSS expected")
    report.item("supply pins", not problems, f"{supplies} supply pins, all on {level.pin_layer}", problems)


def wire_layers(net):
    wire = net.getWire()
    if wire is None:
        return set()
    layers = set()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE, odb.dbWireDecoder.RECT):
            layers.add(decoder.getLayer().getName())
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            via = decoder.getTechVia()
            layers.update({via.getTopLayer().getName(), via.getBottomLayer().getName()})
        elif opcode == odb.dbWireDecoder.VIA:
            via = decoder.getVia()
            layers.update({via.getTopLayer().getName(), via.getBottomLayer().getName()})
    return layers


def check_layers(design, settings, level, report):
    tech = design.db.getTech()
    top = tech.findLayer(TOP_SIGNAL_LAYER).getRoutingLevel()
    problems = []
    for name in ("MIN_ROUTING_LAYER", "MIN_CLK_ROUTING_LAYER", "MAX_CLK_ROUTING_LAYER"):
        value = settings.get(name, "")
        if not value:
            continue
        layer = tech.findLayer(value)
        if layer is None or layer.getRoutingLevel() > top:
            problems.append(f"{name} = {value}, signals stay on M1 to {TOP_SIGNAL_LAYER}")
    if settings.get("MAX_ROUTING_LAYER") != TOP_SIGNAL_LAYER:
        problems.append(f"MAX_ROUTING_LAYER = {settings.get('MAX_ROUTING_LAYER')!r}, {TOP_SIGNAL_LAYER} expected")
    for name in ("IO_PLACER_H", "IO_PLACER_V"):
        for value in settings.get(name, "").split():
            layer = tech.findLayer(value)
            if layer is None or layer.getRoutingLevel() > top:
                problems.append(f"{name} names {value}, above {TOP_SIGNAL_LAYER}")
    routed = 0
    for net in design.block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        layers = wire_layers(net) | {box.getTechLayer().getName() for swire in net.getSWires()
                                     for box in swire.getWires() if box.getTechLayer() is not None}
        if layers:
            routed += 1
        high = sorted(layer for layer in layers if tech.findLayer(layer).getRoutingLevel() > top)
        if high:
            problems.append(f"signal net {net.getName()} uses {high}")
    supply_layers = set()
    for net in design.block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for swire in net.getSWires():
                for box in swire.getWires():
                    if box.getTechLayer() is not None:
                        supply_layers.add(box.getTechLayer().getName())
    missing = level.supply_layers - supply_layers
    if missing:
        problems.append(f"the supply grid has no straps on {sorted(missing)}")
    above = level.forbidden_supply_layers & supply_layers
    if above:
        problems.append(f"the supply grid has straps on {sorted(above)}, which the level above keeps for its own grid")
    report.item("layers", not problems,
                f"signals on M1 to {TOP_SIGNAL_LAYER} ({routed} nets with wires), supply straps on "
                f"{', '.join(sorted(supply_layers & level.supply_layers)) or 'none'}"
                + (f", none on {', '.join(sorted(level.forbidden_supply_layers))}"
                   if level.forbidden_supply_layers else ""), problems)


def check_vt(design, report):
    logic = [inst for inst in design.cells if not PHYSICAL_ONLY.match(inst.getMaster().getName())]
    if not logic:
        raise CannotRun("the DEF holds no standard cells")
    slvt = [inst for inst in logic if inst.getMaster().getName().endswith("_ASAP7_75t_SL")]
    share = 100.0 * len(slvt) / len(logic)
    report.item("slvt", share <= SLVT_SHARE,
                f"{len(slvt)} of {len(logic)} cells ({share:.1f}%) are SLVT, at most {SLVT_SHARE:g}%")


def net_driver(net):
    if net is None:
        return None
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def single_input(inst):
    inputs = [iterm for iterm in signal_pins(inst) if iterm.isInputSignal()]
    return inputs[0] if len(inputs) == 1 else None


def clock_port(iterm):
    for _ in range(64):
        driver = net_driver(iterm.getNet())
        if driver is None:
            return None
        if isinstance(driver, odb.dbBTerm):
            return driver.getName()
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            iterm = inst.findITerm("CLK")
        elif PASS_THROUGH.match(master) and single_input(inst) is not None:
            iterm = single_input(inst)
        else:
            return None
    return None


def is_flop(inst):
    return re.match(r"^(SDF|DFF)", inst.getMaster().getName()) is not None


def first_stage(flop, clock):
    iterm = flop.findITerm("D")
    for _ in range(16):
        driver = net_driver(iterm.getNet())
        if driver is None:
            return False
        if isinstance(driver, odb.dbBTerm):
            return driver.getName() in RESET_PORTS
        inst = driver.getInst()
        if is_flop(inst):
            return clock_port(inst.findITerm("CLK")) != clock
        if PASS_THROUGH.match(inst.getMaster().getName()) and single_input(inst) is not None:
            iterm = single_input(inst)
        else:
            return False
    return False


def scan_successors(net, depth=0, limit=16):
    found = []
    if net is None or depth > limit:
        return found
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out["):
            found.append(bterm)
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        pin = iterm.getMTerm().getName()
        if pin == "SI" and is_flop(inst):
            found.append(iterm)
        elif inst.getMaster().isBlock() and re.fullmatch(r"scan_in\[\d+\]", pin):
            found.append(iterm)
        elif ((PASS_THROUGH.match(inst.getMaster().getName()) and single_input(inst) is not None)
              or test_mode_gate(inst, iterm)):
            outputs = [out for out in signal_pins(inst) if out.isOutputSignal()]
            for output in outputs:
                found.extend(scan_successors(output.getNet(), depth + 1, limit))
    return found


def test_mode_gate(inst, iterm):
    if not TEST_MODE_GATE.match(inst.getMaster().getName()):
        return False
    others = [other for other in signal_pins(inst) if other.isInputSignal() and other.getMTerm().getName() != iterm.getMTerm().getName()]
    return len(others) == 1 and reaches_port(others[0], "test_mode")


def reaches_port(iterm, port):
    for _ in range(64):
        driver = net_driver(iterm.getNet())
        if driver is None:
            return False
        if isinstance(driver, odb.dbBTerm):
            return driver.getName() == port
        inst = driver.getInst()
        if PASS_THROUGH.match(inst.getMaster().getName()) and single_input(inst) is not None:
            iterm = single_input(inst)
        else:
            return False
    return False


def gated_by_test_mode(port):
    net = port.getNet()
    for _ in range(16):
        driver = net_driver(net)
        if driver is None or isinstance(driver, odb.dbBTerm):
            return False
        inst = driver.getInst()
        inputs = [iterm for iterm in signal_pins(inst) if iterm.isInputSignal()]
        if TEST_MODE_GATE.match(inst.getMaster().getName()) and any(reaches_port(iterm, "test_mode") for iterm in inputs):
            return True
        if not (PASS_THROUGH.match(inst.getMaster().getName()) and single_input(inst) is not None):
            return False
        net = single_input(inst).getNet()
    return False


def block_chain_lengths(path):
    if not path or not os.path.isfile(path):
        raise CannotRun(f"no chain table {path} of the hardened blocks")
    lengths = {}
    with open(path) as table:
        if table.readline().split()[:4] != ["chain", "clock", "position", "instance"]:
            raise CannotRun(f"{path} has no chain table header")
        for line in table:
            fields = line.split("\t")
            if len(fields) < 4 or not fields[0].isdigit():
                raise CannotRun(f"{path}: cannot parse {line.strip()!r}")
            lengths[int(fields[0])] = lengths.get(int(fields[0]), 0) + 1
    return lengths


def check_scan(design, register_chain_numbers, level, block_chains, report):
    block = design.block
    flops = [inst for inst in design.cells if is_flop(inst)]
    unscanned = [plain(inst.getName()) for inst in flops if not inst.getMaster().getName().startswith("SDF")]
    scan = [inst for inst in flops if inst.getMaster().getName().startswith("SDF")]
    clocks = {inst.getName(): clock_port(inst.findITerm("CLK")) for inst in scan}
    problems = [f"{name} is not a scan flop" for name in unscanned]
    problems += [f"{plain(name)} has no clock from a port" for name, clock in clocks.items() if clock is None]
    problems += [f"{plain(inst.getName())} SE is not driven from scan_en" for inst in scan
                 if not reaches_port(inst.findITerm("SE"), "scan_en")]

    # hardened blocks' chains join the top's chains as segments
    blocks = [inst for inst in design.macros if inst.findITerm("scan_in[0]") is not None]
    segment_lengths = block_chain_lengths(block_chains) if blocks else {}
    segments = {}
    for inst in blocks:
        clocks[inst.getName()] = clock_port(inst.findITerm("clk"))
        if clocks[inst.getName()] is None:
            problems.append(f"{plain(inst.getName())} has no clock from a port")
        if not reaches_port(inst.findITerm("scan_en"), "scan_en"):
            problems.append(f"{plain(inst.getName())} scan_en is not driven from scan_en")
        chain = 0
        while inst.findITerm(f"scan_in[{chain}]") is not None:
            if chain not in segment_lengths:
                problems.append(f"{plain(inst.getName())} has chain {chain}, which its chain table lacks")
            segments[(inst.getName(), chain)] = segment_lengths.get(chain, 0)
            chain += 1
        if chain != len(segment_lengths):
            problems.append(f"{plain(inst.getName())} has {chain} chains, its chain table {len(segment_lengths)}")

    chained = {}
    lengths = {}
    for number in range(level.chains):
        scan_in = block.findBTerm(f"scan_in[{number}]")
        scan_out = block.findBTerm(f"scan_out[{number}]")
        if scan_in is None or scan_out is None:
            problems.append(f"chain {number} has no scan_in or scan_out port")
            continue
        members = []
        length = 0
        net = scan_in.getNet()
        ended = False
        while not ended:
            successors = scan_successors(net, limit=level.scan_buffers)
            if len(successors) != 1:
                problems.append(f"chain {number} forks or breaks after {length} flops")
                break
            successor = successors[0]
            if isinstance(successor, odb.dbBTerm):
                if successor.getName() != scan_out.getName():
                    problems.append(f"chain {number} ends on {successor.getName()}")
                ended = True
                break
            inst = successor.getInst()
            if inst.getMaster().isBlock():
                segment = int(re.search(r"\d+", successor.getMTerm().getName()).group())
                key = f"{inst.getName()}/scan_in[{segment}]"
                if key in chained:
                    problems.append(f"chain {number} meets the segment {plain(key)} twice")
                    break
                chained[key] = number
                members.append(inst)
                length += segments.get((inst.getName(), segment), 0)
                net = inst.findITerm(f"scan_out[{segment}]").getNet()
                continue
            flop = inst
            if flop.getName() in chained or len(members) > len(scan):
                problems.append(f"chain {number} meets {plain(flop.getName())} twice")
                break
            chained[flop.getName()] = number
            members.append(flop)
            length += 1
            net = flop.findITerm("QN").getNet()
        if not ended:
            continue
        lengths[number] = length
        if level.test_mode and not gated_by_test_mode(scan_out):
            problems.append(f"scan_out[{number}] is not gated by test_mode, so it is unknown after reset")
        if not members:
            problems.append(f"chain {number} holds no flop")
            continue
        chain_clocks = {clocks.get(flop.getName()) for flop in members}
        expected = "reg_clk" if number in register_chain_numbers else "clk"
        if chain_clocks != {expected}:
            problems.append(f"chain {number} is clocked by {sorted(map(str, chain_clocks))}, {expected} only expected")
        if not members[-1].getMaster().isBlock() and first_stage(members[-1], clocks.get(members[-1].getName())):
            problems.append(f"chain {number} ends on the synchronizer first stage {plain(members[-1].getName())}")
    unchained = [plain(inst.getName()) for inst in scan if inst.getName() not in chained]
    problems += [f"{name} is on no chain" for name in unchained]
    problems += [f"segment {plain(name)}/scan_in[{chain}] is on no chain" for name, chain in segments
                 if f"{name}/scan_in[{chain}]" not in chained]
    if not level.test_mode and block.findBTerm("test_mode") is not None:
        problems.append("the level has a test_mode port, which its scan_out must not pass")
    per_clock = {}
    for number, length in lengths.items():
        clock = "reg_clk" if number in register_chain_numbers else "clk"
        per_clock.setdefault(clock, []).append(length)
    summary = ", ".join(f"{len(values)} on {clock} ({min(values)} to {max(values)} flops)"
                        for clock, values in sorted(per_clock.items()))
    flops_text = f"{len(scan)} scan flops"
    if segments:
        flops_text += f" and {len(segments)} block segments ({sum(segments.values())} flops)"
    if level.test_mode:
        ends = f"chains {sorted(register_chain_numbers)} on reg_clk; every scan_out gated by test_mode"
    else:
        ends = "every scan_out from its last flop through buffers alone, with no test_mode"
    report.item("scan", not problems,
                f"{flops_text} in {level.chains} chains: {summary or 'none traced'}; {ends}", problems)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", default=f"{RESULTS}/3_place.def")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--netlist", help="synthesized netlist; by default 1_2_yosys.v beside the DEF")
    parser.add_argument("--ports", default="constraints/mqe_ports.sdc")
    parser.add_argument("--level", choices=sorted(LEVELS), default="mqe")
    parser.add_argument("--lef", action="append", default=[], help="abstract of a hardened block")
    parser.add_argument("--block-chains", help="chain table of the hardened blocks")
    arguments = parser.parse_args(sys.argv[1:])
    level = LEVELS[arguments.level]

    settings = flow_settings(arguments.config, [
        "DIE_AREA", "CORE_AREA", *DERIVED_OUTLINE, "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y",
        "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "MIN_CLK_ROUTING_LAYER", "MAX_CLK_ROUTING_LAYER",
        "IO_PLACER_H", "IO_PLACER_V"])
    register_chain_numbers = register_chains(arguments.ports) if level.register_chain else set()
    db, block = load(arguments.def_path, arguments.lef)
    design = Design(db, block)
    if arguments.level == "mqe":
        print(f"floorplan check of {arguments.def_path} with {arguments.config}")
    else:
        print(f"floorplan check of {arguments.def_path} with {arguments.config}, level {arguments.level}")

    report = Report()
    check_outline(design, settings, level, report)
    netlist = arguments.netlist or os.path.join(os.path.dirname(arguments.def_path), "1_2_yosys.v")
    check_utilization(design, netlist, level, report)
    check_macros(design, settings, level, report)
    check_pins(design, level, report)
    check_layers(design, settings, level, report)
    check_vt(design, report)
    check_scan(design, register_chain_numbers, level, arguments.block_chains, report)
    print(f"{report.passed} passed, {report.failed} failed")
    return 0 if report.failed == 0 else 1


if __name__ == "__main__":
    try:
        code = main()
    except CannotRun as error:
        print(f"FAIL  floorplan check cannot run: {error}")
        code = 2
    except Exception:
        traceback.print_exc()
        print("FAIL  floorplan check cannot run: it stopped on the error above")
        code = 2
    sys.stdout.flush()
    sys.stderr.flush()
    os._exit(code)
