#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

CHECKS = {
    "setup": "input setup",
    "hold": "input hold",
    "late": "output, late",
    "early": "output, early",
}


def read_ports(netlist, top):
    text = Path(netlist).read_text()
    start = re.search(r"^module\s+%s\b" % re.escape(top), text, re.M)
    if not start:
        sys.exit(f"compare_views: no module {top} in {netlist}")
    end = text.index("endmodule", start.end())
    return re.findall(r"^\s*(input|output)\s+(?:wire\s+)?(\[\d+:\d+\]\s*)?(\w+)\s*;", text[start.end():end], re.M)


def write_wrapper(options):
    ports = read_ports(options.netlist, options.top)
    lines = [f"module {options.top}_view ("]
    lines.append(",\n".join(f"  {name}" for _, _, name in ports))
    lines.append(");")
    lines += [f"  {direction} {width}{name};" for direction, width, name in ports]
    lines.append(f"  {options.top} u_block (")
    lines.append(",\n".join(f"    .{name}({name})" for _, _, name in ports))
    lines.append("  );")
    lines.append("endmodule")
    Path(options.output).write_text("\n".join(lines) + "\n")


def read_table(path):
    values = {}
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            key = (row["port"], row["check"], row["edge"])
            values[key] = None if row["ps"] == "none" else float(row["ps"])
    return values


def interface(port):
    for prefix in ("host_post_", "host_rd_", "host_cpl_", "host_wr_", "be_desc_", "be_cpl_", "reg_"):
        if port.startswith(prefix):
            return prefix
    return "other"


def compare(options):
    failed = []
    worst = {}
    lines = []
    for item in options.corner:
        corner, layout_path, view_path = item.split(",")
        layout = read_table(layout_path)
        view = read_table(view_path)
        if not layout:
            failed.append(f"{corner}: no timing of the layout in {layout_path}")
        for key, own in sorted(layout.items()):
            port, check, edge = key
            if key not in view:
                failed.append(f"{corner} {port} {check} {edge}: missing from the view's timing")
                continue
            modelled = view[key]
            if own is None or modelled is None:
                if own is not modelled:
                    failed.append(f"{corner} {port} {check} {edge}: timed in only one of layout and view")
                continue
            difference = modelled - own
            lines.append(f"{corner:3} {port:20} {CHECKS[check]:14} {edge:4} "
                         f"layout {own:8.2f}  view {modelled:8.2f}  difference {difference:+7.2f}")
            group = (corner, interface(port), check)
            if group not in worst or abs(difference) > abs(worst[group][0]):
                worst[group] = (difference, port, edge)
            if abs(difference) > options.bound:
                failed.append(f"{corner} {port} {CHECKS[check]} {edge}: view {modelled:.2f} ps, layout {own:.2f} ps, "
                              f"difference {difference:+.2f} ps over the bound of {options.bound:g} ps")

    print("\n".join(lines))
    print()
    print("largest difference by corner, interface and check (view less layout, ps)")
    print(f"{'corner':6} {'interface':11} " + " ".join(f"{CHECKS[check]:>14}" for check in CHECKS))
    for corner in dict.fromkeys(group[0] for group in worst):
        for prefix in dict.fromkeys(group[1] for group in worst if group[0] == corner):
            cells = []
            for check in CHECKS:
                found = worst.get((corner, prefix, check))
                cells.append(f"{found[0]:+14.2f}" if found else f"{'-':>14}")
            print(f"{corner:6} {prefix:11} " + " ".join(cells))
    print()
    for line in failed:
        print("FAIL " + line)
    compared = len(lines)
    if failed or not compared:
        print(f"VIEWS FAIL: {len(failed)} of {compared} figures differ by more than {options.bound:g} ps or are missing")
        return 1
    print(f"VIEWS PASS: {compared} figures within {options.bound:g} ps")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    wrapper = commands.add_parser("wrapper", help="write the top module that holds the block's view")
    wrapper.add_argument("--netlist", required=True)
    wrapper.add_argument("--top", default="mqe")
    wrapper.add_argument("-o", "--output", required=True)
    check = commands.add_parser("compare", help="compare the port tables of layout and view")
    check.add_argument("--corner", action="append", required=True, metavar="CORNER,LAYOUT.tsv,VIEW.tsv")
    check.add_argument("--bound", type=float, required=True, help="largest difference allowed, in ps")
    options = parser.parse_args()
    if options.command == "wrapper":
        write_wrapper(options)
        return 0
    return compare(options)


if __name__ == "__main__":
    sys.exit(main())
