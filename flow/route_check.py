#!/usr/bin/env python3
import argparse
import re
import sys

# key in signoff/pending for each finding, and the summary line that gives its figure
CHECKS = [
    ("route_unrouted", "unrouted_nets", lambda value: value == 0, "unrouted nets"),
    ("route_setup", "setup_wns_slow_ps", lambda value: value >= 0, "setup slack at the slow corner (ps)"),
    ("route_hold", "hold_wns_fast_ps", lambda value: value >= 0, "hold slack at the fast corner (ps)"),
    ("route_hold", "hold_wns_slow_ps", lambda value: value >= 0, "hold slack at the slow corner (ps)"),
]
SUMMARY_LINE = re.compile(r"^ROUTE (\w+) (-?[0-9.]+)$")
VIOLATION = re.compile(r"^violation type: ")


class CannotRun(Exception):
    pass


# one summary from each corner's session, and each figure from exactly one of them
def read_summaries(paths):
    figures = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise CannotRun(f"no route summary: {error}")
        found = {}
        for line in lines:
            match = SUMMARY_LINE.match(line.strip())
            if match:
                found[match.group(1)] = float(match.group(2))
        if not found:
            raise CannotRun(f"{path} gives no figure")
        twice = sorted(found.keys() & figures.keys())
        if twice:
            raise CannotRun(f"{path} gives {', '.join(twice)} again")
        figures.update(found)
    missing = sorted({name for _, name, _, _ in CHECKS} - figures.keys())
    if missing:
        raise CannotRun(f"{' '.join(paths)} give no {', '.join(missing)}")
    return figures


def count_violations(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CannotRun(f"no router report: {error}")
    return sum(1 for line in text.splitlines() if VIOLATION.match(line))


def pending_keys(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CannotRun(f"no pending list: {error}")
    return {line.split()[0] for line in lines if line.strip() and not line.startswith("#")}


def main(argv):
    parser = argparse.ArgumentParser()
    parser.add_argument("--summary", required=True, nargs="+",
                        help="the route summaries that flow/route_report.tcl writes, one for each corner")
    parser.add_argument("--drc", required=True, nargs="+", help="the router's reports of violations left")
    parser.add_argument("--pending", required=True, help="signoff/pending")
    parser.add_argument("--design", help="the level checked, whose name and an underscore start each pending key")
    parser.add_argument("--walk-loop-margin", type=float,
                        help="slack in ps that the base keeps on the walk loop for a later change")
    args = parser.parse_args(argv[1:])
    prefix = f"{args.design}_" if args.design else ""
    checks = list(CHECKS)
    if args.walk_loop_margin is not None:
        margin = args.walk_loop_margin
        checks.append(("route_walk_loop", "walk_loop_slow_ps", lambda value: value >= margin,
                       f"walk loop slack at the slow corner, {margin:g} ps kept for a change (ps)"))

    try:
        figures = read_summaries(args.summary)
        violations = {path: count_violations(path) for path in args.drc}
        pending = pending_keys(args.pending)
    except CannotRun as error:
        print(f"FAIL {error}")
        return 1

    failed = 0
    for key, name, good, label in checks:
        key = prefix + key
        if name not in figures:
            print(f"FAIL {label}: not in the summaries")
            failed += 1
            continue
        value = figures[name]
        if good(value):
            print(f"PASS {label}: {value:g}")
        elif key in pending:
            print(f"PENDING {label}: {value:g} (signoff/pending: {key})")
        else:
            print(f"FAIL {label}: {value:g}")
            failed += 1
    drc_key = prefix + "route_drc"
    for path, count in violations.items():
        if count == 0:
            print(f"PASS router violations in {path}: 0")
        elif drc_key in pending:
            print(f"PENDING router violations in {path}: {count} (signoff/pending: {drc_key})")
        else:
            print(f"FAIL router violations in {path}: {count}")
            failed += 1
    print(f"{len(checks) + len(violations) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
