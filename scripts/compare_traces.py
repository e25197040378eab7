#!/usr/bin/env python3
import sys


def read_trace(path):
    lines = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("TRACE "):
                lines.append(line.rstrip("\n"))
    return lines


def main(argv):
    if len(argv) != 3:
        print("usage: compare_traces.py BEFORE.log AFTER.log")
        return 2
    before = read_trace(argv[1])
    after = read_trace(argv[2])

    # an empty trace proves nothing, so it fails
    for path, lines in ((argv[1], before), (argv[2], after)):
        if not lines:
            print(f"FAIL {path}: no TRACE lines")
            return 1

    for index, (old, new) in enumerate(zip(before, after)):
        if old != new:
            print(f"FAIL transfer {index} differs")
            print(f"  before: {old}")
            print(f"  after:  {new}")
            return 1
    if len(before) != len(after):
        print(f"FAIL {len(before)} transfers before, {len(after)} after")
        return 1

    last_cycle = before[-1].split()[1]
    print(f"PASS {len(before)} transfers identical up to cycle {last_cycle}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
