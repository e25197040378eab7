#!/usr/bin/env python3
import argparse
import re
from pathlib import Path


def pin_groups(text):
    """{name: (start, end)} of each pin group, by matching braces."""
    groups = {}
    for found in re.finditer(r'^\s*pin\("([^"]+)"\)\s*\{', text, re.M):
        depth = 0
        for index in range(found.end() - 1, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    groups[found.group(1)] = (found.start(), index + 1)
                    break
    return groups


def main():
    parser = argparse.ArgumentParser(
        description="bad input of the views comparison: the fast model with the slow model's output pins")
    parser.add_argument("--fast", required=True)
    parser.add_argument("--slow", required=True)
    parser.add_argument("-o", "--output", required=True)
    options = parser.parse_args()

    fast = Path(options.fast).read_text()
    slow = Path(options.slow).read_text()
    slow_groups = pin_groups(slow)

    # the slow tables name the slow file's templates, which come along under new names
    def renamed(piece):
        return re.sub(r"\((template_\w+)\)", r"(slow_\1)", piece)

    swapped = 0
    pieces = []
    last = 0
    for name, (start, end) in sorted(pin_groups(fast).items(), key=lambda item: item[1]):
        if "direction : output;" not in fast[start:end]:
            continue
        pieces += [fast[last:start], renamed(slow[slow_groups[name][0]:slow_groups[name][1]])]
        last = end
        swapped += 1
    pieces.append(fast[last:])
    text = "".join(pieces)

    templates = "".join(renamed(body) for body in re.findall(r"^  lu_table_template\(\w+\).*?^  \}\n", slow, re.M | re.S))
    header_end = text.index('  cell ("')
    Path(options.output).write_text(text[:header_end] + templates + text[header_end:])
    print(f"{swapped} output pins of {options.fast} replaced by those of {options.slow}")


if __name__ == "__main__":
    main()
