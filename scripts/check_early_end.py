#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

from mqe_model import FRAME_BYTES, FRAME_WORDS, Fault, Memory, Model, Post, chain_fields

RECORD_MEMORY = 0x01
RECORD_REQUEST = 0x02
RECORD_OUTCOME = 0x03
RECORD_FAULT = 0x04
RECORD_PARAMETER = 0x05
RECORD_END = 0x7F


def read_case(path):
    words = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("//"):
            words.append(int(line, 16))

    memory = Memory()
    faults = {}
    posts = []
    counts = []
    position = 0
    while position < len(words):
        word = words[position]
        kind = word >> 120
        if kind == RECORD_MEMORY:
            first, count = (word >> 32) & 0xFFFFFFFF, word & 0xFFFFFFFF
            for offset in range(count):
                memory.write_word(16 * (first + offset), words[position + 1 + offset])
            position += 1 + count
        elif kind == RECORD_REQUEST:
            posts.append(Post(word & 0x3FF, (word >> 32) & 0xFFFFFFFF, duplicate=bool((word >> 16) & 1)))
            counts.append((word >> 96) & 0xFFFF)
            position += 4
        elif kind == RECORD_OUTCOME:
            descriptors, reads = word & 0xFFFF, (word >> 16) & 0xFFFF
            position += 1 + 2 * descriptors + reads
        elif kind == RECORD_FAULT:
            faults[word & ((1 << 64) - 1)] = Fault((word >> 64) & 0xFF, (word >> 72) & 0xFFFF)
            position += 1
        elif kind == RECORD_PARAMETER:
            position += 1
        elif kind == RECORD_END:
            if word & 0xFFFFFFFF != len(posts):
                sys.exit(f"FAIL {path}: {len(posts)} requests read, {word & 0xFFFFFFFF} expected")
            return memory, faults, posts, counts
        else:
            sys.exit(f"FAIL {path}: no record at word {position}")
    sys.exit(f"FAIL {path}: no end record")


def early_end_element(memory, post):
    """First element that the walk reaches flagged end of list in a frame or segment with a chain element."""
    words = memory.read_words(post.frame_index * FRAME_BYTES, FRAME_WORDS)
    elements, offset, index, container = words, words[0] & 0xFF, 1, f"frame {post.frame_index}"
    if offset >= FRAME_WORDS or (words[0] >> 16) & 1:
        return None
    while offset != 0:
        if index == offset:
            address, length, next_offset = chain_fields(elements[index])
            if length == 0:
                return None
            elements, offset, index = memory.read_words(address, length), next_offset, 0
            container = f"segment at {address:#x}"
            continue
        if index >= len(elements):
            return None
        if (elements[index] >> 127) & 1:
            return f"element {index} of {container} is flagged end of list before its chain element {offset}"
        index += 1
    return None


def main():
    parser = argparse.ArgumentParser(description="requests of a case file that end early under the ECO's rule")
    parser.add_argument("case")
    arguments = parser.parse_args()

    memory, faults, posts, counts = read_case(arguments.case)
    base = Model(memory, faults, eco=False).run(posts)
    eco = Model(memory, faults, eco=True).run(posts)

    # the file's own descriptor counts were written by the base rule, so a misread shows here
    for number, (count, outcome) in enumerate(zip(counts, base)):
        if count != len(outcome.descriptors):
            print(f"FAIL {arguments.case}: request {number} holds {count} descriptors, the model gives "
                  f"{len(outcome.descriptors)}")
            return 1

    differences = 0
    chained = 0
    for number, (post, before, after) in enumerate(zip(posts, base, eco)):
        if before.segment_reads:
            chained += 1
        same = (before.descriptors == after.descriptors and before.segment_reads == after.segment_reads
                and before.early_end == after.early_end)
        if same:
            continue
        differences += 1
        cause = early_end_element(memory, post) or "no end-of-list element before a chain element found"
        print(f"DIFF request {number} (ID {post.message_id}, frame {post.frame_index}): base sends "
              f"{len(before.descriptors)} descriptors and {len(before.segment_reads)} segment reads, the ECO "
              f"{len(after.descriptors)} and {len(after.segment_reads)}, early end {int(after.early_end)}; {cause}")

    summary = f"{len(posts)} requests, {chained} chained"
    if differences:
        print(f"FAIL {arguments.case}: {summary}, {differences} that end early under the ECO's rule")
        return 1
    print(f"PASS {arguments.case}: {summary}, none that ends early under the ECO's rule")
    return 0


if __name__ == "__main__":
    sys.exit(main())
