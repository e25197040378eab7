#!/usr/bin/env python3
# usage: python3 scripts/worst_paths.py REPORT [--group clk] [--count 5]
# lists the worst paths of a timing report (report_checks -format full) as rst table rows

import argparse
import re
import sys


def paths(text):
    for block in re.split(r"\n(?=Startpoint: )", text):
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        group = re.search(r"^Path Group: (.+)$", block, re.M)
        slack = re.search(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not start:
            continue
        if not (end and group and slack):
            raise ValueError(f"unparsed path from {start.group(1)}")
        yield group.group(1).strip(), start.group(1), end.group(1), float(slack.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--group", default="clk")
    parser.add_argument("--count", type=int, default=5)
    arguments = parser.parse_args()
    found = [p for p in paths(open(arguments.report).read()) if p[0] == arguments.group]
    if not found:
        print(f"no path of group {arguments.group} in {arguments.report}", file=sys.stderr)
        return 1
    found.sort(key=lambda p: p[3])
    for _, start, end, slack in found[:arguments.count]:
        print(f"   * - ``{start}``\n     - ``{end}``\n     - {slack * 1000:+.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
