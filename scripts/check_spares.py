#!/usr/bin/env python3
# odb comes with OpenROAD, so this runs as: openroad -python -exit scripts/check_spares.py [options]
import argparse
import math
import os
import re
import sys
import traceback
from bisect import bisect_right

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import odb
from check_floorplan import (PASS_THROUGH, PHYSICAL_ONLY, CannotRun, Design, Report, clock_port, flow_settings, load,
                             net_driver, plain, reaches_port, scan_successors, single_input)

RESULTS = "build/flow/results/asap7/mqe/base"
REPORTS = "build/flow/reports/asap7/mqe/base"

# cluster contents: kind and count, all from the L library
COMPOSITION = [
    ("AO32x1", 3), ("AND3x1", 2), ("AND4x1", 2), ("AO21x1", 1), ("OAI22x1", 1), ("AO33x2", 1), ("AO332x1", 1),
    ("AND2x2", 1), ("NOR2x1", 1), ("NAND2x1", 1), ("OR2x2", 1), ("XOR2x1", 1), ("AO22x1", 1),
    ("INVx1", 2), ("BUFx2", 2), ("HB1xp67", 2), ("SDFHx1", 1), ("TIELOx1", 1), ("TIEHIx1", 1),
]
LIBRARY = "_ASAP7_75t_L"
TIES = {"TIELOx1": "tielo", "TIEHIx1": "tiehi"}
UNTIED_PINS = {"CLK", "SE", "SI"}
CLOCK_PORTS = {"clk", "reg_clk"}
MIN_FLOPS_PER_CLOCK = 2
SPARE_NAME = re.compile(r"^spare_(\d{3,})_(.+)$")
UNIT_NAME = re.compile(r"^(g_lane\[\d+\]\.u_\w+|u_\w+)/")
ROW_EDGE_REACH_UM = 1.0

# In well-filled rows the legaliser moves a cluster's cells up to about 8 um (x plus y) from their anchor.
# The same allowance covers the move of the function cells from global to detailed placement.
LEGALISATION_UM = 8.0


def read_table(path, columns, what):
    if not os.path.isfile(path):
        raise CannotRun(f"no {what} {path}")
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header != columns:
            raise CannotRun(f"{path} has the columns {header}, {columns} expected")
        rows = []
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(columns):
                raise CannotRun(f"{path} line {number} has {len(fields)} fields")
            rows.append(dict(zip(columns, fields)))
    if not rows:
        raise CannotRun(f"{path} is empty")
    return rows


def expected_cells(cluster):
    cells = {}
    for kind, count in COMPOSITION:
        if kind in TIES:
            cells[f"spare_{cluster}_{TIES[kind]}"] = kind
        else:
            for copy in range(count):
                cells[f"spare_{cluster}_{kind}_{copy}"] = kind
    return cells


def location(design, inst):
    x, y = inst.getLocation()
    return design.um(x), design.um(y)


def row_edge(design, macros, edge, inner):
    ends = [edge]
    reach = ROW_EDGE_REACH_UM * design.unit
    grown = True
    while grown:
        grown = False
        for box in macros:
            near = box.yMin() if inner else box.yMax()
            far = box.yMax() if inner else box.yMin()
            if far not in ends and any(abs(near - end) <= reach for end in ends):
                ends.append(far)
                grown = True
    return design.um(max(ends) if inner else min(ends))


def rounded(value):
    return int(math.floor(value + 0.5))


class Grid:
    def __init__(self, design, pitch, band_pitch):
        core = design.core
        self.left = design.um(core.xMin())
        self.right = design.um(core.xMax())
        bottom = design.um(core.yMin())
        top = design.um(core.yMax())
        macros = [inst.getBBox() for inst in design.macros]
        self.band_bottom = row_edge(design, macros, core.yMin(), True)
        self.band_top = row_edge(design, macros, core.yMax(), False)
        self.pitch = pitch
        self.band_pitch = band_pitch

        # the band ends in the east at the first macro that reaches into it; the west strip, west of every
        # macro, takes the band's pitch over its whole height
        self.band_right = self.right
        self.strip_right = self.right
        for box in macros:
            if design.um(box.yMax()) > self.band_bottom + 0.01 and design.um(box.yMin()) < self.band_top - 0.01:
                self.band_right = min(self.band_right, design.um(box.xMin()))
            self.strip_right = min(self.strip_right, design.um(box.xMin()))

        # rows of each region at its pitch, each over its stretch of x
        self.rows = []
        for low, high, left, right, step_pitch, band in (
                (bottom, self.band_bottom, self.left, self.strip_right, band_pitch, True),
                (bottom, self.band_bottom, self.strip_right, self.right, pitch, False),
                (self.band_bottom, self.band_top, self.left, self.band_right, band_pitch, True),
                (self.band_bottom, self.band_top, self.band_right, self.right, pitch, False),
                (self.band_top, top, self.left, self.strip_right, band_pitch, True),
                (self.band_top, top, self.strip_right, self.right, pitch, False)):
            if right - left < 1.0:
                continue
            count = max(1, rounded((high - low) / step_pitch))
            step = (high - low) / count
            columns = max(1, rounded((right - left) / step_pitch))
            width = (right - left) / columns
            for row in range(count):
                self.rows.append((low + row * step, step, left, columns, width, band))

    def locate(self, x, y):
        last = len(self.rows) - 1
        for index, (bottom, step, left, columns, width, _band) in enumerate(self.rows):
            if bottom <= y < bottom + step and left <= x < left + columns * width:
                return index, min(columns - 1, max(0, int((x - left) / width)))
        # on the core's far edges
        best = min(range(len(self.rows)), key=lambda index: (
            max(0.0, self.rows[index][0] - y, y - self.rows[index][0] - self.rows[index][1])
            + max(0.0, self.rows[index][2] - x, x - self.rows[index][2] - self.rows[index][3] * self.rows[index][4])))
        bottom, step, left, columns, width, _band = self.rows[best if last >= 0 else 0]
        return best, min(columns - 1, max(0, int((x - left) / width)))

    def box(self, key):
        bottom, step, left, _columns, width, _band = self.rows[key[0]]
        left = left + key[1] * width
        return left, bottom, left + width, bottom + step

    def in_band(self, key):
        return self.rows[key[0]][5]


def region(band):
    return "fine grid" if band else "coarse grid"


class Spares:
    def __init__(self, design, plan_rows):
        self.design = design
        self.clusters = {}
        self.strays = []
        for inst in design.cells:
            name = plain(inst.getName())
            if not name.startswith("spare_"):
                continue
            match = SPARE_NAME.match(name)
            if match is None:
                self.strays.append(name)
                continue
            self.clusters.setdefault(match.group(1), {})[name] = inst
        self.plan = {}
        self.anchors = {}
        for row in plan_rows:
            cluster = f"{int(row['cluster']):03d}"
            self.plan[plain(row["instance"])] = row
            self.anchors.setdefault(cluster, row)
        self.names = sorted(set(self.clusters) | set(self.anchors))

    def cells(self):
        return [inst for members in self.clusters.values() for inst in members.values()]

    def centre(self, cluster):
        members = list(self.clusters.get(cluster, {}).values())
        if not members:
            return None
        points = [location(self.design, inst) for inst in members]
        return sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)

    def of_kind(self, kind):
        master = kind + LIBRARY
        return [inst for inst in self.cells() if inst.getMaster().getName() == master]


def check_kinds(spares, report):
    problems = [f"{name} is named as a spare but belongs to no cluster" for name in spares.strays]
    for cluster in spares.names:
        present = spares.clusters.get(cluster, {})
        expected = expected_cells(cluster)
        if cluster not in spares.anchors:
            problems.append(f"cluster {cluster} is not in the plan")
        for name, kind in expected.items():
            inst = present.get(name)
            if inst is None:
                problems.append(f"{name} is missing")
            elif inst.getMaster().getName() != kind + LIBRARY:
                problems.append(f"{name} is {inst.getMaster().getName()}, {kind}{LIBRARY} expected")
        for name in sorted(set(present) - set(expected)):
            problems.append(f"{name} ({present[name].getMaster().getName()}) is no part of a cluster")

    # the plan against the composition and the DEF
    for name, row in spares.plan.items():
        match = SPARE_NAME.match(name)
        planned = expected_cells(match.group(1)).get(name) if match else None
        if planned is None or row["master"] != planned + LIBRARY:
            problems.append(f"the plan lists {name} as {row['master']}, which the composition does not hold")
        elif name not in spares.clusters.get(match.group(1), {}):
            problems.append(f"{name} is missing")
    problems = list(dict.fromkeys(problems))
    per_cluster = sum(count for _, count in COMPOSITION)
    found = sum(len(members) for members in spares.clusters.values())
    report.item("spare kinds", not problems,
                f"{len(spares.clusters)} clusters ({len(spares.anchors)} planned) of {per_cluster} cells, "
                f"{found} spare cells ({len(spares.plan)} planned), each with its master", problems)


def check_regions(design, grid, spares, unit_cells, report):
    problems = []

    # region of each cluster as planned and as placed
    planned_counts = {True: 0, False: 0}
    placed_counts = {True: 0, False: 0}
    placed = {}
    moved = {}
    for cluster in spares.names:
        anchor = spares.anchors.get(cluster)
        centre = spares.centre(cluster)
        if centre is not None:
            placed[cluster] = centre
            placed_counts[grid.in_band(grid.locate(*centre))] += 1
        if anchor is None:
            continue
        point = (float(anchor["x"]), float(anchor["y"]))
        planned = grid.in_band(grid.locate(*point))
        planned_counts[planned] += 1
        if planned != (anchor["band"] == "1"):
            problems.append(f"cluster {cluster} is planned at ({anchor['x']} {anchor['y']}), {region(planned)}, "
                            f"but the plan marks it {region(anchor['band'] == '1')}")
        if centre is not None:
            moved[cluster] = l1(centre, point)

    # Boxes with unit logic but no cluster are listed and do not fail: the plan anchors only on cells that lay on
    # a row at global placement, and the distance item bounds how far such a box's cells are from the spares.
    uncovered = []
    boxes = {}
    for inst in unit_cells:
        key = grid.locate(*location(design, inst))
        boxes[key] = boxes.get(key, 0) + 1
    covered = 0
    for key in sorted(boxes):
        left, bottom, right, top = grid.box(key)
        outside = {cluster: max(0.0, left - x, x - right) + max(0.0, bottom - y, y - top)
                   for cluster, (x, y) in placed.items()}
        nearest = min(outside, key=outside.get, default=None)
        if nearest is not None and outside[nearest] <= LEGALISATION_UM:
            covered += 1
            continue
        problem = (f"box ({left:.1f} {bottom:.1f}) ({right:.1f} {top:.1f}), {region(grid.in_band(key))}, "
                   f"holds {boxes[key]} unit cells and no cluster")
        if nearest is not None:
            x, y = placed[nearest]
            problem += f", the nearest is cluster {nearest} at ({x:.1f} {y:.1f}), {outside[nearest]:.1f} um outside it"
        uncovered.append(problem)
    far = sorted((cluster for cluster in moved if moved[cluster] > LEGALISATION_UM),
                 key=lambda cluster: -moved[cluster])
    shifted = f", largest {moved[far[0]]:.1f} um (cluster {far[0]})" if far else ""
    problems += [f"cluster {cluster} lies {moved[cluster]:.1f} um from its anchor" for cluster in far]
    report.item("spare regions", not problems,
                f"{placed_counts[True]} clusters on the fine grid (band {grid.band_bottom:.2f} to {grid.band_top:.2f} um west of "
                f"{grid.band_right:.2f} um, "
                f"{grid.band_pitch:g} um, and the west strip to {grid.strip_right:.2f} um) and {placed_counts[False]} on the "
                f"coarse grid ({grid.pitch:g} um), planned "
                f"{planned_counts[True]} and {planned_counts[False]}; {covered} of {len(boxes)} boxes with unit logic "
                f"hold a cluster within {LEGALISATION_UM:g} um; {len(far)} clusters lie more than "
                f"{LEGALISATION_UM:g} um from their anchor{shifted}", problems + uncovered)


def l1(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# A point can be nearest to some place in the box only if it comes closer to the box than the best worst
# case, so each box needs only those few.
def nearest_candidates(points, box):
    left, bottom, right, top = box

    def least(point):
        return max(0.0, left - point[0], point[0] - right) + max(0.0, bottom - point[1], point[1] - top)

    def most(point):
        return max(abs(point[0] - left), abs(point[0] - right)) + max(abs(point[1] - bottom), abs(point[1] - top))

    limit = min(most(point) for point in points)
    return [point for point in points if least(point) <= limit]


def check_distance(design, grid, spares, function_cells, report):
    # function cells by grid box, with the span that they actually cover
    groups = {}
    for inst in function_cells:
        point = location(design, inst)
        groups.setdefault(grid.locate(*point), []).append((point, inst))
    bounds = {}
    spans = {}
    for key, members in groups.items():
        left, bottom, right, top = grid.box(key)
        bounds[key] = (right - left) + (top - bottom) + LEGALISATION_UM
        xs = [point[0] for point, _ in members]
        ys = [point[1] for point, _ in members]
        spans[key] = (min(xs), min(ys), max(xs), max(ys))

    problems = []
    worst = {}
    over = {}
    for kind, _count in COMPOSITION:
        points = [location(design, inst) for inst in spares.of_kind(kind)]
        if not points:
            problems.append(f"no {kind} spare is left")
            continue
        for key, members in groups.items():
            candidates = nearest_candidates(points, spans[key])
            band = grid.in_band(key)
            for point, inst in members:
                distance = min(l1(point, candidate) for candidate in candidates)
                if distance > worst.get((kind, band), (-1.0,))[0]:
                    worst[(kind, band)] = (distance, bounds[key], inst)
                if distance > bounds[key]:
                    entry = over.setdefault(key, [0, 0.0, None, None])
                    entry[0] += 1
                    if distance > entry[1]:
                        entry[1:] = [distance, kind, inst]
    for key in sorted(over, key=lambda key: -over[key][1]):
        count, distance, kind, inst = over[key]
        left, bottom, right, top = grid.box(key)
        problems.append(f"box ({left:.1f} {bottom:.1f}) ({right:.1f} {top:.1f}), {region(grid.in_band(key))}: "
                        f"{count} cell and kind pairs over its bound of {bounds[key]:.1f} um, worst "
                        f"{plain(inst.getName())} {distance:.1f} um from the nearest {kind}")
    largest = {band: max((value[0] for (kind, where), value in worst.items() if where == band), default=0.0)
               for band in (True, False)}
    report.item("spare distance", not problems,
                f"{len(function_cells)} function cells, largest distance to the nearest spare of a kind "
                f"{largest[True]:.1f} um on the fine grid and {largest[False]:.1f} um on the coarse grid, each cell within its box's "
                f"width plus height plus {LEGALISATION_UM:g} um", problems)
    print(f"        {'kind':<10} {'fine um':>9} {'bound':>7} {'coarse um':>11} {'bound':>7}")
    for kind, _count in COMPOSITION:
        figures = []
        for band in (True, False):
            distance, bound, _inst = worst.get((kind, band), (math.nan, math.nan, None))
            figures += [distance, bound]
        print("        {:<10} {:9.1f} {:7.1f} {:11.1f} {:7.1f}".format(kind, *figures))


# The walk loop keeps 40 ps for a change at base sign-off. A spare LVT gate in place of an SLVT one costs about
# 6 ps, and a wire out to a spare and back 2 x 0.63 ps/um with the derate, so a walker cell must find a spare of
# each logic kind within (40 - 6) / 1.26 = 27 um.
WALKER_BOUND_UM = 27.0
WALKER_NAME = re.compile(r"^g_lane\[\d+\]\.u_(frame|chain)/")


def check_walkers(design, grid, spares, unit_cells, report):
    walkers = [inst for inst in unit_cells if WALKER_NAME.match(plain(inst.getName()))]
    if not walkers:
        raise CannotRun("the DEF holds no walker cells")
    fine = [(location(design, inst), inst) for inst in walkers
            if grid.in_band(grid.locate(*location(design, inst)))]
    coarse = [(location(design, inst), inst) for inst in walkers
              if not grid.in_band(grid.locate(*location(design, inst)))]
    problems = []
    largest = {True: 0.0, False: 0.0}
    for kind, _count in COMPOSITION:
        if kind in TIES or kind.startswith("SDF"):
            continue
        points = [location(design, inst) for inst in spares.of_kind(kind)]
        if not points:
            problems.append(f"no {kind} spare is left")
            continue
        for on_fine, members in ((True, fine), (False, coarse)):
            worst = (0.0, None)
            for point, inst in members:
                distance = min(l1(point, candidate) for candidate in points)
                if distance > worst[0]:
                    worst = (distance, inst)
            largest[on_fine] = max(largest[on_fine], worst[0])
            if on_fine and worst[0] > WALKER_BOUND_UM:
                problems.append(f"{plain(worst[1].getName())} is {worst[0]:.1f} um from the nearest {kind}")
    # Walker cells in the macro rows' channels stand where no cluster may, and are only reported.
    report.item("spare distance at the walkers", not problems,
                f"{len(fine)} walker cells on the fine grid, largest distance to the nearest spare of a logic kind "
                f"{largest[True]:.1f} um (at most {WALKER_BOUND_UM:g} um); {len(coarse)} walker cells on the "
                f"coarse grid, largest {largest[False]:.1f} um (not bounded)", problems)


def net_name(net):
    return plain(net.getName()) if net is not None else "no net"


def pin_text(item):
    if isinstance(item, odb.dbBTerm):
        return f"port {plain(item.getName())}"
    return f"{plain(item.getInst().getName())}/{item.getMTerm().getName()}"


def driver_text(net):
    driver = net_driver(net)
    if driver is None:
        return "no driver"
    if isinstance(driver, odb.dbBTerm):
        return pin_text(driver)
    return f"{pin_text(driver)} ({driver.getInst().getMaster().getName()})"


def tied_pins(inst):
    return [iterm for iterm in inst.getITerms()
            if iterm.isInputSignal() and iterm.getMTerm().getName() not in UNTIED_PINS]


def check_ties(spares, report):
    problems = []
    tied = 0
    for cluster in spares.names:
        members = spares.clusters.get(cluster, {})
        tie_low = members.get(f"spare_{cluster}_tielo")
        tie_high = members.get(f"spare_{cluster}_tiehi")
        low = spares.design.block.findNet(f"spare_{cluster}_low")
        high = spares.design.block.findNet(f"spare_{cluster}_high")
        if low is None:
            problems.append(f"spare_{cluster}_low is missing")
        if high is None:
            problems.append(f"spare_{cluster}_high is missing")

        # the low net: the cluster's TIELO and the spares' inputs only
        expected = set()
        for name, inst in sorted(members.items()):
            if inst.getMaster().getName().startswith("TIE"):
                continue
            for iterm in tied_pins(inst):
                pin = f"{name}/{iterm.getMTerm().getName()}"
                expected.add(pin)
                if low is not None and iterm.getNet() is not None and iterm.getNet().getId() == low.getId():
                    tied += 1
                    continue
                problems.append(f"{pin} is on {net_name(iterm.getNet())}, driven by {driver_text(iterm.getNet())}, "
                                f"not on spare_{cluster}_low")
            if inst.getMaster().getName().startswith("SDF"):
                continue
            for iterm in inst.getITerms():
                if iterm.isOutputSignal() and iterm.getNet() is not None:
                    problems.append(f"{name}/{iterm.getMTerm().getName()} drives {net_name(iterm.getNet())}")
        if low is not None:
            drivers = [iterm for iterm in low.getITerms() if iterm.isOutputSignal()] + list(low.getBTerms())
            if (tie_low is None or len(drivers) != 1 or not isinstance(drivers[0], odb.dbITerm)
                    or drivers[0].getInst().getName() != tie_low.getName()):
                problems.append(f"spare_{cluster}_low is driven by "
                                f"{', '.join(pin_text(driver) for driver in drivers) or 'nothing'}, "
                                f"not by spare_{cluster}_tielo alone")
            for iterm in low.getITerms():
                if iterm.isInputSignal() and pin_text(iterm) not in expected:
                    problems.append(f"spare_{cluster}_low also drives {pin_text(iterm)}")
        if high is not None:
            drivers = [iterm for iterm in high.getITerms() if iterm.isOutputSignal()]
            if tie_high is None or len(drivers) != 1 or drivers[0].getInst().getName() != tie_high.getName():
                problems.append(f"spare_{cluster}_high is not driven by spare_{cluster}_tiehi alone")
            loads = [pin_text(iterm) for iterm in high.getITerms() if iterm.isInputSignal()]
            loads += [pin_text(bterm) for bterm in high.getBTerms()]
            if loads:
                problems.append(f"spare_{cluster}_high drives {', '.join(sorted(loads))} in the base")
    report.item("spare ties", not problems,
                f"{tied} spare inputs on their own cluster's low net, each driven by its TIELO alone; high nets "
                "without load, gate outputs unconnected", problems)


# port behind a clock pin, buffer count, and the cell that blocks the way
def clock_path(iterm):
    stages = 0
    for _ in range(64):
        driver = net_driver(iterm.getNet())
        if driver is None:
            return None, stages, f"{net_name(iterm.getNet())} has no driver"
        if isinstance(driver, odb.dbBTerm):
            return driver.getName(), stages, None
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if PASS_THROUGH.match(master) and single_input(inst) is not None:
            iterm = single_input(inst)
            stages += 1
            continue
        kind = "the clock gate" if master.startswith("ICG") else "the cell"
        return None, stages, f"{kind} {plain(inst.getName())} ({master})"
    return None, stages, "a loop of buffers"


def scan_source(iterm):
    for _ in range(64):
        driver = net_driver(iterm.getNet())
        if driver is None or isinstance(driver, odb.dbBTerm):
            return driver
        inst = driver.getInst()
        if PASS_THROUGH.match(inst.getMaster().getName()) and single_input(inst) is not None:
            iterm = single_input(inst)
            continue
        return driver
    return None


def check_flops(design, spares, chain_rows, function_flops, report):
    chains = {}
    members = {}
    for row in chain_rows:
        name = plain(row["instance"])
        chains[name] = row
        members[(row["chain"], int(row["position"]))] = name
    domains = [(location(design, inst), clock_port(inst.findITerm("CLK")), inst) for inst in function_flops]

    problems = []
    depths = []
    held = {}
    flops = [inst for inst in spares.cells() if inst.getMaster().getName().startswith("SDF")]
    for inst in sorted(flops, key=lambda inst: inst.getName()):
        name = plain(inst.getName())
        cluster = SPARE_NAME.match(name).group(1)

        # clock from a port through buffers alone
        port, stages, blocked = clock_path(inst.findITerm("CLK"))
        if blocked is not None:
            problems.append(f"{name} CLK does not reach a clock port through buffers alone: {blocked}")
        elif port not in CLOCK_PORTS:
            problems.append(f"{name} CLK comes from the port {port}")
        else:
            depths.append(stages)
        anchor = spares.anchors.get(cluster)
        if anchor is not None and port is not None and anchor["clock"] != port:
            problems.append(f"{name} is clocked by {port}, the plan says {anchor['clock']}")
        if port is not None:
            held[port] = held.get(port, 0) + 1

        if not reaches_port(inst.findITerm("SE"), "scan_en"):
            problems.append(f"{name} SE is on {net_name(inst.findITerm('SE').getNet())}, not driven from scan_en")
        data = inst.findITerm("D").getNet()
        if data is None or plain(data.getName()) != f"spare_{cluster}_low":
            problems.append(f"{name} D is on {net_name(data)}, not on spare_{cluster}_low")

        # chain link as the list says
        row = chains.get(name)
        if row is None:
            problems.append(f"{name} is not in the scan chain list")
            continue
        chain, position = row["chain"], int(row["position"])
        if port is not None and row["clock"] != port:
            problems.append(f"{name} is listed on a {row['clock']} chain, but is clocked by {port}")
        source = scan_source(inst.findITerm("SI"))
        if position == 0:
            expected = f"port scan_in[{chain}]"
        else:
            expected = f"{members.get((chain, position - 1), '?')}/QN"
        found = "nothing" if source is None else pin_text(source)
        if found != expected:
            problems.append(f"{name} SI (chain {chain} position {position}) is driven by {found}, {expected} expected")
        following = members.get((chain, position + 1))
        successors = scan_successors(inst.findITerm("QN").getNet())
        found = [pin_text(item) for item in successors]
        expected = f"{following}/SI" if following else f"port scan_out[{chain}]"
        if found != [expected]:
            problems.append(f"{name} QN (chain {chain} position {position}) reaches {', '.join(found) or 'nothing'}, "
                            f"{expected} expected")
    # every clock of the function flops keeps two spare flops at least
    for domain in sorted({domain for _, domain, _ in domains if domain is not None}):
        if held.get(domain, 0) < MIN_FLOPS_PER_CLOCK:
            problems.append(f"{held.get(domain, 0)} spare flops on {domain}, {MIN_FLOPS_PER_CLOCK} at least")
    clocks = sorted({spares.anchors[cluster]["clock"] for cluster in spares.anchors})
    report.item("spare flops", bool(flops) and not problems,
                f"{len(flops)} spare flops ({', '.join(f'{clock} {count}' for clock, count in sorted(held.items()))}), "
                f"clock from the port through "
                f"{min(depths, default=0)} to {max(depths, default=0)} buffers and no gate, SE from scan_en, "
                "D on the low net, linked in their chains as listed", problems or ([] if flops else ["no spare flop"]))


def check_summary(design, spares, report):
    used = 0
    for inst in design.insts:
        master = inst.getMaster()
        if PHYSICAL_ONLY.match(master.getName()) and not master.getName().startswith("TAPCELL"):
            continue
        used += master.getWidth() * master.getHeight()
    spare = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in spares.cells())
    core = design.core.dx() * design.core.dy()
    square = design.unit * design.unit
    cells = spares.cells()
    report.item("spare summary", bool(cells),
                f"{len(spares.clusters)} clusters, {len(cells)} spare cells, {spare / square:.1f} um2; utilization "
                f"{100.0 * used / core:.2f}% with the spares and {100.0 * (used - spare) / core:.2f}% without "
                "(cells, taps and macros over the core)", [] if cells else ["the DEF holds no spare cell"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", default=f"{RESULTS}/3_place.def")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--plan", default=f"{REPORTS}/spare_plan.tsv")
    parser.add_argument("--chains", default=f"{REPORTS}/scan_chains.tsv")
    arguments = parser.parse_args(sys.argv[1:])

    settings = flow_settings(arguments.config, ["SPARE_PITCH", "SPARE_BAND_PITCH"])
    try:
        pitch = float(settings["SPARE_PITCH"])
        band_pitch = float(settings["SPARE_BAND_PITCH"])
    except ValueError:
        raise CannotRun(f"SPARE_PITCH {settings['SPARE_PITCH']!r} or SPARE_BAND_PITCH "
                        f"{settings['SPARE_BAND_PITCH']!r} is no number")
    if pitch <= 0 or band_pitch <= 0:
        raise CannotRun("the spare pitches must be above 0")
    plan_rows = read_table(arguments.plan, ["cluster", "x", "y", "band", "unit", "clock", "instance", "master"],
                           "spare plan")
    chain_rows = read_table(arguments.chains, ["chain", "clock", "position", "instance"], "scan chain list")
    db, block = load(arguments.def_path)
    design = Design(db, block)
    print(f"spare check of {arguments.def_path} with {arguments.config}")

    grid = Grid(design, pitch, band_pitch)
    spares = Spares(design, plan_rows)
    function_cells = [inst for inst in design.cells
                      if not plain(inst.getName()).startswith("spare_")
                      and not PHYSICAL_ONLY.match(inst.getMaster().getName())
                      and inst.getPlacementStatus() not in ("NONE", "UNPLACED")]
    unit_cells = [inst for inst in function_cells if UNIT_NAME.match(plain(inst.getName()))]
    function_flops = [inst for inst in unit_cells if inst.getMaster().getName().startswith("SDF")]
    if not function_cells:
        raise CannotRun("the DEF holds no function cells")

    report = Report()
    check_kinds(spares, report)
    check_regions(design, grid, spares, unit_cells, report)
    check_distance(design, grid, spares, function_cells, report)
    check_walkers(design, grid, spares, unit_cells, report)
    check_ties(spares, report)
    check_flops(design, spares, chain_rows, function_flops, report)
    check_summary(design, spares, report)
    print(f"{report.passed} passed, {report.failed} failed")
    return 0 if report.failed == 0 else 1


if __name__ == "__main__":
    try:
        code = main()
    except CannotRun as error:
        print(f"FAIL  spare check cannot run: {error}")
        code = 2
    except Exception:
        traceback.print_exc()
        print("FAIL  spare check cannot run: it stopped on the error above")
        code = 2
    sys.stdout.flush()
    sys.stderr.flush()
    os._exit(code)
