#!/usr/bin/env python3
import argparse
import os
import re
import sys

MODES = ["func", "shift"]
CORNERS = ["SS", "TT", "FF"]
# setup is judged at the slow corner, hold at every corner
JUDGED = [("setup", ["SS"]), ("hold", ["SS", "TT", "FF"])]
PATHS = [("worst", "worst path"), ("into_block", "worst path into a block"),
         ("out_of_block", "worst path out of a block")]
LINE = re.compile(r"^FLAT (\w+) (\S.*)$")
COUNT = re.compile(r"^[0-9]+$")
SLACK = re.compile(r"^-?[0-9]+\.[0-9]+$")
PATH = re.compile(r"^(-?[0-9]+\.[0-9]+) (\S+) (\S+)$")


class CannotRun(Exception):
    pass


def read_summary(path, mode, corner):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CannotRun(f"no summary: {error}")
    figures = {}
    for number, line in enumerate(lines, 1):
        match = LINE.match(line)
        if not match:
            raise CannotRun(f"{path} line {number} is not a figure: {line!r}")
        name, value = match.groups()
        if name in figures:
            raise CannotRun(f"{path} gives {name} twice")
        figures[name] = value
    if figures.get("mode") != mode or figures.get("corner") != corner:
        raise CannotRun(f"{path} is of mode {figures.get('mode')} at {figures.get('corner')}")
    return figures


def pending_keys(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CannotRun(f"no pending list: {error}")
    return {line.split()[0] for line in lines if line.strip() and not line.startswith("#")}


def main(argv):
    parser = argparse.ArgumentParser()
    parser.add_argument("--summaries", required=True,
                        help="folder of the summaries that flow/flat_timing.tcl writes, flat_MODE_CORNER.txt")
    parser.add_argument("--pending", required=True, help="signoff/pending")
    parser.add_argument("--design", required=True, help="the level timed flat, which starts each pending key")
    parser.add_argument("--block-instances", required=True, type=int, help="instances of the block in the top")
    args = parser.parse_args(argv[1:])

    try:
        pending = pending_keys(args.pending)
    except CannotRun as error:
        print(f"FAIL {error}")
        return 1

    results = []

    def judge(good, key, text):
        if good:
            results.append(f"PASS {text}")
        elif key in pending:
            results.append(f"PENDING {text} (signoff/pending: {key})")
        else:
            results.append(f"FAIL {text}")

    for mode in MODES:
        for corner in CORNERS:
            where = f"{mode} at {corner}"
            try:
                figures = read_summary(os.path.join(args.summaries, f"flat_{mode}_{corner}.txt"), mode, corner)
            except CannotRun as error:
                results.append(f"FAIL flat timing, {where}: {error}")
                continue

            # missing parasitics fail whatever signoff/pending lists
            for name, label, limit, key in [
                    ("block_instances", "block instances", args.block_instances, None),
                    ("unannotated_drivers", "drivers without parasitics", 0, None),
                    ("partially_annotated_drivers", "drivers with partial parasitics", 0, None),
                    ("unconstrained_endpoints", "unconstrained end points", 0,
                     f"{args.design}_flat_unconstrained_{mode}")]:
                value = figures.get(name, "")
                if not COUNT.match(value):
                    results.append(f"FAIL {label}, {where}: not in the summary ({value!r})")
                    continue
                judge(int(value) == limit, key, f"{label}, {where}: {value}, {limit} expected")

            for kind, corners in JUDGED:
                if corner not in corners:
                    continue
                key = f"{args.design}_flat_{kind}_{mode}"
                if kind == "hold":
                    key += f"_{corner.lower()}"
                tns = figures.get(f"{kind}_tns_ps", "")
                if not SLACK.match(tns):
                    results.append(f"FAIL {kind} TNS, {where}: not in the summary ({tns!r})")
                else:
                    judge(float(tns) == 0, key, f"{kind} TNS, {where}: {float(tns):.1f} ps")
                for name, label in PATHS:
                    value = figures.get(f"{kind}_{name}_ps", "")
                    match = PATH.match(value)
                    if not match:
                        results.append(f"FAIL {kind} slack, {label}, {where}: no path ({value!r})")
                        continue
                    slack = float(match.group(1))
                    judge(slack >= 0, key,
                          f"{kind} slack, {label}, {where}: {slack:g} ps, {match.group(2)} to {match.group(3)}")

    for line in results:
        print(line)
    failed = sum(1 for line in results if line.startswith("FAIL"))
    print(f"{len(results) - failed} passed or pending, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
