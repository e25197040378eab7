#!/usr/bin/env python3
import re
import sys

# the log of flow/place_checks.tcl passes only if it reached its end and warned of nothing
EXPECTED = [
    "CHECK constraints read",
    "CHECK timing setup done",
    "CHECK placement legal",
    "CHECK supplies connected",
    "CHECK done",
]
FAULTS = [
    (re.compile(r"^FAIL "), "check"),
    (re.compile(r"Warning: There (is|are) \d+ "), "timing setup"),
    (re.compile(r"\[WARNING STA-\d+\].*not found"), "constraint matches nothing"),
    (re.compile(r"\[ERROR "), "tool error"),
    (re.compile(r"^Error"), "tool error"),
    (re.compile(r"\[WARNING (DPL|PSM)-\d+\]"), "placement or grid"),
]


def main(argv):
    if len(argv) != 2:
        print("usage: check_flow_log.py LOG")
        return 2
    try:
        lines = open(argv[1]).read().splitlines()
    except OSError as error:
        print(f"FAIL {error}")
        return 1

    faults = []
    for line in lines:
        for pattern, kind in FAULTS:
            if pattern.search(line):
                faults.append(f"{kind}: {line.strip()}")
    seen = {line.strip() for line in lines if line.startswith("CHECK ")}
    for step in EXPECTED:
        if step not in seen:
            faults.append(f"missing step: {step}")
    if not any(line.endswith("macros inside the die") for line in seen):
        faults.append("missing step: macro check")

    for fault in faults[:40]:
        print(f"FAIL {fault}")
    if faults:
        print(f"FAIL {len(faults)} findings in {argv[1]}")
        return 1
    print(f"PASS flow checks: {len(EXPECTED) + 1} steps, no finding")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
