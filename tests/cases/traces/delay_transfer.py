#!/usr/bin/env python3
import sys

# deliberate fault for the trace comparison: transfer N of a trace one cycle late
path, target = sys.argv[1], int(sys.argv[2])
index = 0
for line in open(path):
    if line.startswith("TRACE "):
        if index == target:
            words = line.split(" ")
            words[1] = str(int(words[1]) + 1)
            line = " ".join(words)
        index += 1
    sys.stdout.write(line)
if index <= target:
    sys.exit(f"trace has only {index} transfers")
