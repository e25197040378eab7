#!/usr/bin/env python3
# usage, from the project root: python3 model/mqe_cases.py [--eco] [--lanes N] ... [--out DIR] [NAME ...]

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from mqe_model import (FAULT_ERROR, FAULT_ERROR_END, FAULT_LONG, FAULT_SHORT, MASK128, Fault, Memory, Model, Post,
                       chain_element, data_element, header)

RECORD_MEMORY = 0x01
RECORD_REQUEST = 0x02
RECORD_OUTCOME = 0x03
RECORD_FAULT = 0x04
RECORD_PARAMETER = 0x05
RECORD_END = 0x7F
PARAMETER_KEYS = {"warmup": 1, "measure": 2, "stall_at": 3, "split": 4}

FRAME_LIMIT = 4096
SEGMENT_BASE = 0x80000
MEMORY_BYTES = 0x100000
ID_MASK = 0x3FF << 128


def record(kind, value=0):
    return (kind << 120) | value


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.memory = Memory()
        self.faults = {}
        self.posts = []
        self.phases = []
        self.parameters = {}
        self.next_frame = 0
        self.next_segment = SEGMENT_BASE

    # host memory

    def random_element(self, end_of_list=None):
        rng = self.rng
        if end_of_list is None:
            end_of_list = rng.random() < 0.5
        return data_element(rng.getrandbits(64), rng.getrandbits(32), end_of_list, rng.getrandbits(30),
                            rng.getrandbits(1))

    def frame(self, words, index=None):
        if index is None:
            index = self.next_frame
            self.next_frame += 1
        assert index < FRAME_LIMIT and len(words) == 8
        self.memory.write_words(index * 128, words)
        return index

    def segment(self, words, spare=2):
        address = self.next_segment
        self.memory.write_words(address, words)
        # the words after a segment are never walked, so make them look like elements
        self.memory.write_words(address + 16 * len(words), [self.random_element() for _ in range(spare)])
        self.next_segment = address + 16 * (len(words) + spare)
        assert self.next_segment <= MEMORY_BYTES
        return address

    def header(self, chain_offset=0, no_data=False, function=None):
        if function is None:
            function = self.rng.getrandbits(8)
        return header(chain_offset, function, no_data, self.rng.getrandbits(111))

    def chain(self, address, length, next_offset=0):
        return chain_element(address, length, next_offset, self.rng.getrandbits(50))

    def data_run(self, count, end_at=None, flag_rate=0.0):
        # end of list only where asked, or at random before a chain element (the base rule goes on there)
        return [self.random_element(i == end_at or (end_at is None and self.rng.random() < flag_rate))
                for i in range(count)]

    def unchained_frame(self, elements, index=None):
        # elements after the one flagged end of list are never walked
        words = self.data_run(elements, end_at=elements - 1)
        words += [self.random_element() for _ in range(7 - elements)]
        return self.frame([self.header()] + words, index)

    def segment_chain(self, lengths, offsets, flag_rate=0.0, last_flag=None):
        """Builds a list of segments, last first, and returns the address and length of the first."""
        address, length = None, None
        for level in reversed(range(len(lengths))):
            size, offset = lengths[level], offsets[level]
            if offset:
                words = self.data_run(offset, flag_rate=flag_rate)
                words.append(self.chain(address, length, offsets[level + 1]))
                words += [self.random_element() for _ in range(size - offset - 1)]
            else:
                end_at = (size - 1) if last_flag is None else last_flag
                words = self.data_run(size, end_at=end_at if end_at < size else None)
            address, length = self.segment(words), size
        return address, length

    def chained_frame(self, frame_data, lengths, offsets=None, flag_rate=0.0, index=None, last_flag=None):
        """A frame with frame_data data elements ahead of its chain element, then segments of the given lengths.

        offsets[k] is the chain offset of segment k (0 for the last one).
        """
        if offsets is None:
            offsets = [max(1, length - 1) if k < len(lengths) - 1 else 0 for k, length in enumerate(lengths)]
        offsets = list(offsets) + [0]
        address, length = self.segment_chain(lengths, offsets[:len(lengths)], flag_rate, last_flag)
        chain_offset = frame_data + 1
        words = self.data_run(frame_data, flag_rate=flag_rate)
        words.append(self.chain(address, length, offsets[0]))
        words += [self.random_element() for _ in range(7 - chain_offset)]
        return self.frame([self.header(chain_offset)] + words, index)

    def fault(self, address, byte_count, kind, beat):
        beats = (byte_count + 31) // 32
        if kind == FAULT_SHORT:
            assert beats >= 2
            beat = min(beat, beats - 2)
        elif kind == FAULT_LONG:
            beat = max(beat, 1)
        else:
            beat = min(beat, beats - 1)
        self.faults[address] = Fault(kind, beat)

    # posts

    def post(self, message_id, frame_index, phase=0, duplicate=False, be_status=None):
        rng = self.rng
        if be_status is None:
            be_status = rng.getrandbits(8) if rng.random() < 0.1 else 0
        self.posts.append((phase, Post(message_id, frame_index, be_status, rng.getrandbits(32), rng.getrandbits(64),
                                       duplicate)))

    # output

    def write(self, path, eco, command):
        model = Model(self.memory, self.faults, eco)
        outcomes = model.run([post for _, post in self.posts])
        words = []

        for address in sorted(self.faults):
            fault = self.faults[address]
            words.append(record(RECORD_FAULT, address | (fault.kind << 64) | (fault.beat << 72)))

        for key, value in sorted(self.parameters.items()):
            words.append(record(RECORD_PARAMETER, PARAMETER_KEYS[key] | ((value & 0xFFFFFFFF) << 32)))

        addresses = sorted(self.memory.words)
        start = 0
        while start < len(addresses):
            end = start
            while end + 1 < len(addresses) and addresses[end + 1] == addresses[end] + 1 and end - start < 0xFFFF:
                end += 1
            first = addresses[start]
            words.append(record(RECORD_MEMORY, (first << 32) | (end - start + 1)))
            words += [self.memory.words[a] for a in range(first, first + end - start + 1)]
            start = end + 1

        table = {}
        outcome_words = []
        requests = []
        for (phase, post), outcome in zip(self.posts, outcomes):
            key = (tuple(d & ~ID_MASK for d in outcome.descriptors), tuple(outcome.segment_reads),
                   outcome.frame_descriptors)
            if key not in table:
                table[key] = len(table)
                outcome_words.append(record(RECORD_OUTCOME, len(key[0]) | (len(key[1]) << 16)
                                            | (outcome.frame_descriptors << 32)))
                for d in key[0]:
                    outcome_words += [d & MASK128, d >> 128]
                for address, byte_count in key[1]:
                    outcome_words.append(address | (byte_count << 64))
            flags = int(outcome.refused) | (int(outcome.landing_fault) << 1) | (int(outcome.error) << 2)
            requests.append(record(RECORD_REQUEST, post.message_id | (flags << 16) | (phase << 24)
                                   | (post.frame_index << 32) | (table[key] << 64)
                                   | (len(outcome.descriptors) << 96)))
            requests.append(post.be_status | (post.be_bytes << 32) | (post.be_response << 64))
            requests.append(outcome.reply_beat0)
            requests.append(outcome.reply_beat1 | (outcome.reply_low << 64))

        words += outcome_words + requests
        words.append(record(RECORD_END, len(self.posts)))

        lines = [f"// generated by {command}; do not edit"]
        lines.append(f"// case {self.name}: {len(self.posts)} posts, {len(table)} outcomes, {len(self.faults)} faults"
                     + (", end-of-list rule of the ECO" if eco else ""))
        lines += [f"{w:032x}" for w in words]
        Path(path).write_text("\n".join(lines) + "\n")
        return len(words)


# unchained stream for the throughput figure

# The interval is taken between the first descriptors of the requests that open and close each window, and
# those requests carry one element, so the figure does not move with the element counts at the window ends.

def case_workload(case):
    templates = []
    singles = []
    for _ in range(256):
        count = case.rng.randint(1, 4)
        templates.append(case.unchained_frame(count))
        if count == 1:
            singles.append(templates[-1])
    bounds = dict(warmup=400, split=1100, measure=1800)
    count = 2000
    for r in range(count):
        frame = case.rng.choice(templates)
        if r in bounds.values():
            frame = singles[r % len(singles)]
        case.post(r % 1024, frame)
    case.parameters.update(bounds, stall_at=1450)


# one segment a request, E = 2. A walk slot is held from its segment read to the first beat, 1,281 - B cycles,
# plus the slot's own turnaround and any wait for the completion channel, so the segment grows with the bound
# (L = 192 / LANES, 24 at 8 lanes, 64 at 3) to keep B = L / 2 above that overhead while E + L stays near 60% of
# the bound. The window spans whole rounds of 4 x LANES requests, one per walk slot.

LANES = 3


def case_chained(case):
    lanes = LANES
    length = min(64, 2 * round(96 / lanes))
    templates = [case.chained_frame(2, [length]) for _ in range(64)]
    slots = 4 * lanes
    warmup = 4 * slots
    measure = warmup + slots * max(8, 360 // slots)
    count = measure + 2 * slots
    for r in range(count):
        case.post(r % 1024, templates[r % len(templates)])
    case.parameters.update(warmup=warmup, measure=measure)


# Every third request is chained as in the chained case, and the rest are unchained as in the workload. A
# round is 4 x LANES chained requests with the unchained ones between them. The throttle lets 128 frames wait,
# and if chained frames crowd into one lane those can all be chained, so the warm-up covers 128 chained
# requests and a round more, and the window ends more than 128 requests before the last post, ahead of the
# drain in which only chained requests are left.

def case_interleaved(case):
    lanes = LANES
    length = min(64, 2 * round(96 / lanes))
    unchained = [case.unchained_frame(case.rng.randint(1, 4)) for _ in range(256)]
    chained = [case.chained_frame(2, [length]) for _ in range(64)]
    slots = 4 * lanes
    requests = 3 * slots
    warmup = requests * (-(-128 // slots) + 1)
    measure = warmup + 10 * requests
    count = measure + requests * (-(-128 // requests) + 2)
    for r in range(count):
        frame = chained[(r // 3) % len(chained)] if r % 3 == 2 else case.rng.choice(unchained)
        case.post(r % 1024, frame)
    case.parameters.update(warmup=warmup, measure=measure)


# pool overflow under a long back-end stall

def case_pool(case):
    rng = case.rng
    unchained = [case.unchained_frame(rng.randint(1, 4)) for _ in range(256)]
    chained = [case.chained_frame(rng.randint(0, 2), [rng.randint(2, 8)]) for _ in range(128)]
    for r in range(700):
        frame = rng.choice(chained) if r % 3 == 2 else rng.choice(unchained)
        case.post(r % 1024, frame)


# isolated requests for the latency figure

def case_latency(case):
    phase = 0
    for elements in list(range(1, 8)) * 3:
        case.post(phase, case.unchained_frame(elements), phase)
        phase += 1
    case.post(phase, case.chained_frame(3, [4]), phase)
    phase += 1
    case.post(phase, case.frame([case.header(no_data=True)] + [case.random_element() for _ in range(7)]), phase)
    phase += 1
    case.post(phase, case.unchained_frame(2), phase)


# a few requests behind the register checks

def case_registers(case):
    case.post(1, case.unchained_frame(2))
    case.post(1, case.unchained_frame(1), duplicate=True)
    # enough refusals to carry REFUSED past bit 7, all while the first post of ID 1 waits for its frame
    refused = case.unchained_frame(1)
    for _ in range(200):
        case.post(1, refused, duplicate=True)
    case.post(2, case.frame([case.header(chain_offset=9)] + [case.random_element() for _ in range(7)]))
    case.post(3, case.chained_frame(1, [0]))
    case.post(4, case.chained_frame(2, [5]))
    case.post(5, case.unchained_frame(4), be_status=0x21)


# completion faults and walk faults, one request each

def case_errors(case):
    rng = case.rng
    next_id = iter(range(10, 1000))

    def frame_fault(kind, beat):
        index = case.unchained_frame(rng.randint(1, 7))
        case.fault(index * 128, 128, kind, beat)
        case.post(next(next_id), index)

    frame_fault(FAULT_ERROR, 0)
    frame_fault(FAULT_ERROR, 3)
    frame_fault(FAULT_ERROR_END, 0)
    frame_fault(FAULT_ERROR_END, 2)
    frame_fault(FAULT_SHORT, 0)
    frame_fault(FAULT_SHORT, 2)
    frame_fault(FAULT_LONG, 1)
    frame_fault(FAULT_LONG, 3)

    def segment_fault(frame_data, lengths, kind, beat, level=0):
        index = case.chained_frame(frame_data, lengths)
        address = case.memory.read_word(index * 128 + 16 * (frame_data + 1)) & ((1 << 64) - 1)
        for _ in range(level):
            words = case.memory.read_words(address, lengths[0])
            address = words[lengths[0] - 1] & ((1 << 64) - 1)
        case.fault(address, 16 * lengths[level], kind, beat)
        case.post(next(next_id), index)

    segment_fault(3, [8], FAULT_ERROR, 0)
    segment_fault(0, [8], FAULT_ERROR, 3)
    segment_fault(2, [7], FAULT_ERROR_END, 1)
    segment_fault(6, [16], FAULT_SHORT, 4)
    segment_fault(1, [3], FAULT_SHORT, 0)
    segment_fault(4, [9], FAULT_LONG, 2)
    segment_fault(2, [6, 5], FAULT_ERROR, 1, level=1)
    segment_fault(1, [3, 4], FAULT_SHORT, 0, level=1)

    # header chain offsets past the frame
    for offset in (8, 9, 255):
        words = [case.header(chain_offset=offset)] + [case.random_element() for _ in range(7)]
        case.post(next(next_id), case.frame(words))

    # bad chain elements: lengths 0, 65, 200, next offset at or past the segment's end
    for frame_data, length, next_offset in ((2, 0, 0), (0, 65, 0), (5, 200, 0), (3, 6, 6), (1, 4, 9), (2, 2, 255)):
        words = case.data_run(frame_data, flag_rate=0.3)
        target = case.segment(case.data_run(max(1, min(length, 64))))
        words.append(case.chain(target, length, next_offset))
        words += [case.random_element() for _ in range(6 - frame_data)]
        case.post(next(next_id), case.frame([case.header(frame_data + 1)] + words))

    # a bad chain element in the second segment, after descriptors from two containers
    index = case.chained_frame(2, [5, 3], offsets=[4, 0])
    first = case.memory.read_word(index * 128 + 48) & ((1 << 64) - 1)
    case.memory.write_word(first + 16 * 4, case.chain(case.next_segment, 70))
    case.post(next(next_id), index)

    # bad chain elements inside a first segment, posted back to back so that every lane's chain walker
    # sends one of these aborted descriptors
    for frame_data, offset, length, next_offset in ((1, 2, 0, 0), (2, 3, 65, 0), (0, 1, 3, 3), (3, 4, 100, 0),
                                                    (1, 5, 5, 7), (2, 1, 0, 0)):
        index = case.chained_frame(frame_data, [offset + 2, 2], offsets=[offset, 0])
        first = case.memory.read_word(index * 128 + 16 * (frame_data + 1)) & ((1 << 64) - 1)
        case.memory.write_word(first + 16 * offset, case.chain(case.next_segment, length, next_offset))
        case.post(next(next_id), index)

    # a reused message ID and good requests among the faults
    original = next(next_id)
    case.post(original, case.chained_frame(3, [10]))
    case.post(original, case.unchained_frame(2), duplicate=True)
    case.post(original, case.unchained_frame(3), duplicate=True)
    for _ in range(6):
        case.post(next(next_id), case.unchained_frame(rng.randint(1, 7)))
    case.post(next(next_id), case.chained_frame(2, [5], last_flag=9))


# The pool fills twice while every walk slot waits for its segment, and between the fills 40 frames wait with
# a burst of 16 posts behind them. Every frame has six data elements before its chain element and a segment of
# its own, so the testbench can tell from the port which frames have given back their pool slot, and which
# lane walks each segment. The first segments of a phase, one a walk slot, are long, so that the lanes contend
# for the back-end when they are let go, and the rest take one beat, so that walks can be let go one at a time
# while the pool is full without taking much of the completion channel. Each lane keeps seven frames of the
# held phase from waiting (six give their slot back and one stays started in its frame walker), so that phase
# grows by seven a lane to leave 40 waiting.

def case_capacity(case):
    rng = case.rng
    ids = iter(range(1024))
    for phase, count in ((0, 400), (1, 40 + 7 * LANES), (2, 16), (3, 400)):
        for position in range(count):
            length = 16 if position < 4 * LANES else 2
            frame = case.chained_frame(6, [length], last_flag=0 if rng.random() < 0.5 else None)
            case.post(next(ids), frame, phase)


# Frame reads that fail behind their first beat, each followed by one request under CONTROL 0, so that a failed
# frame still counted as waiting in any lane stops every later frame read. Then four 64-element walks for every
# walk slot of each lane and two more walks a lane, whose segments land in the slots' other halves while the
# long walks go on, so that each lane's chain walker has several ready walks to choose from.

def case_credits(case):
    rng = case.rng
    ids = iter(range(600, 1024))
    for kind, beat in ((FAULT_ERROR, 2), (FAULT_SHORT, 1), (FAULT_LONG, 1), (FAULT_ERROR_END, 2)):
        index = case.unchained_frame(rng.randint(1, 7))
        case.fault(index * 128, 128, kind, beat)
        case.post(next(ids), index, 0)
        case.post(next(ids), case.unchained_frame(rng.randint(1, 7)), 0)
    lanes = LANES
    for _ in range(4 * lanes):
        case.post(next(ids), case.chained_frame(0, [64]), 1)
    for k in range(2 * lanes):
        case.post(next(ids), case.chained_frame(0, [20 if k % 2 else 12]), 2)


# walk rules, empty requests, post channels and chain buffer reuse

def case_flow(case):
    rng = case.rng
    ids = iter(range(1024))

    # phase 0: walk rules
    case.post(next(ids), case.frame([case.header(no_data=True)] + [case.random_element() for _ in range(7)]))
    case.post(next(ids), case.frame([case.header(chain_offset=2, no_data=True)] + case.data_run(1)
                                    + [case.chain(case.segment(case.data_run(3)), 3)] + case.data_run(5)))
    # end of list ahead of the chain element, in the frame and in a segment
    words = case.data_run(4, end_at=2)
    words.append(case.chain(case.segment(case.data_run(6, end_at=5)), 6))
    words += [case.random_element() for _ in range(2)]
    case.post(next(ids), case.frame([case.header(chain_offset=5)] + words))
    case.post(next(ids), case.chained_frame(1, [8, 4], offsets=[6, 0], flag_rate=0.5))
    case.post(next(ids), case.chained_frame(3, [12, 2], offsets=[3, 0], flag_rate=0.5))
    # end of list in a segment without a chain ends the walk early
    case.post(next(ids), case.chained_frame(2, [20], last_flag=7))
    # a failed segment read behind an end-of-list element (the base revision reaches it)
    words = case.data_run(3, end_at=0)
    target = case.segment(case.data_run(4))
    case.fault(target, 64, FAULT_ERROR, 1)
    words.append(case.chain(target, 4))
    words += [case.random_element() for _ in range(3)]
    case.post(next(ids), case.frame([case.header(chain_offset=4)] + words))
    # chain offsets 1 and 7, segment lengths 1, 63, 64 and odd
    case.post(next(ids), case.chained_frame(0, [5]))
    case.post(next(ids), case.chained_frame(6, [3]))
    case.post(next(ids), case.chained_frame(6, [1]))
    case.post(next(ids), case.chained_frame(0, [64]))
    case.post(next(ids), case.chained_frame(1, [63]))
    case.post(next(ids), case.chained_frame(2, [64, 64], offsets=[63, 0]))
    case.post(next(ids), case.chained_frame(0, [2, 2, 2, 2], offsets=[1, 1, 1, 0]))
    case.post(next(ids), case.frame([case.header()] + case.data_run(7)))
    # more two-segment chains than walk slots, so that slots and halves are reused
    for _ in range(48):
        case.post(next(ids), case.chained_frame(rng.randint(0, 3), [rng.randint(2, 20), rng.randint(1, 12)],
                                                flag_rate=0.1))

    # phase 1: two-segment chains under a long back-end stall
    for _ in range(6):
        case.post(next(ids), case.chained_frame(1, [40, 30], offsets=[39, 0]), phase=1)

    # phase 2: one request after 300 reply-free posts
    case.post(next(ids), case.unchained_frame(2), phase=2)

    # phase 3: request FIFO held full while replies continue
    templates = [case.unchained_frame(1) for _ in range(64)]
    for r in range(1400):
        case.post(r % 1024, rng.choice(templates), phase=3)


# traffic for the reset sequence, the same IDs again in every phase

def case_resets(case):
    rng = case.rng
    unchained = [case.unchained_frame(rng.randint(1, 7)) for _ in range(64)]
    chained = [case.chained_frame(rng.randint(0, 4), [rng.randint(1, 16)]) for _ in range(32)]
    nested = [case.chained_frame(1, [6, 4], offsets=[5, 0]) for _ in range(8)]
    for phase in range(9):
        for r in range(120):
            kind = rng.random()
            frame = rng.choice(nested if kind < 0.1 else chained if kind < 0.4 else unchained)
            case.post(r, frame, phase)
    # posts held valid over a reset
    for r in range(8):
        case.post(500 + r, rng.choice(unchained), 9)


# random mix of everything, for the back-pressure runs

PAIR_POSTS = 96


def case_mixed(case):
    rng = case.rng
    frames = []
    for _ in range(240):
        kind = rng.random()
        if kind < 0.35:
            frames.append(case.unchained_frame(rng.randint(1, 7)))
        elif kind < 0.65:
            frames.append(case.chained_frame(rng.randint(0, 6), [rng.randint(1, 32)], flag_rate=0.1))
        elif kind < 0.8:
            depth = rng.randint(2, 3)
            lengths = [rng.randint(2, 24) for _ in range(depth)]
            frames.append(case.chained_frame(rng.randint(0, 3), lengths, flag_rate=0.1))
        elif kind < 0.85:
            frames.append(case.frame([case.header(no_data=True)] + case.data_run(7)))
        elif kind < 0.92:
            index = case.unchained_frame(rng.randint(1, 7))
            case.fault(index * 128, 128, rng.choice([FAULT_ERROR, FAULT_ERROR_END, FAULT_SHORT, FAULT_LONG]),
                       rng.randint(0, 2))
            frames.append(index)
        else:
            length = rng.randint(4, 20)
            index = case.chained_frame(rng.randint(0, 4), [length])
            address = case.memory.read_word(index * 128 + 16 * ((case.memory.read_word(index * 128) & 0xFF)))
            case.fault(address & ((1 << 64) - 1), 16 * length, rng.choice([FAULT_ERROR, FAULT_SHORT, FAULT_LONG]),
                       rng.randint(0, 1))
            frames.append(index)
    base = rng.randint(0, 1023)

    # Two-segment walks open the run with one element ahead of each chain element. Their first segments land
    # together, so each walk asks for its next segment while later walks of its lane wait for a slot and
    # host_rd_ready holds the read buffer.
    pairs = [case.chained_frame(0, [2, rng.randint(1, 2)], offsets=[1, 0]) for _ in range(64)]
    for r in range(PAIR_POSTS):
        case.post((base + r) % 1024, rng.choice(pairs))
    for r in range(900):
        case.post((base + PAIR_POSTS + r) % 1024, rng.choice(frames))


# ECO revision: an element flagged end of list ends the walk ahead of a chain element. The chain elements
# behind such an end are stale, and the walk must neither check them nor read their segments.

UNMAPPED = 0x7F00_0000_0000


def early_words(case, count, end_at):
    """count data elements, end of list at end_at and at random after it."""
    return [case.random_element(False if i < end_at else True if i == end_at else None) for i in range(count)]


def early_frame(case, chain_offset, end_at, stale):
    words = early_words(case, chain_offset - 1, end_at - 1) + [stale]
    words += [case.random_element() for _ in range(7 - chain_offset)]
    return case.frame([case.header(chain_offset)] + words)


def stale_segment(case, length=4):
    return case.chain(case.segment(case.data_run(length, end_at=length - 1)), length)


def early_segment_frame(case, frame_data, lengths, offsets, end_at):
    """Segments as in Case.chained_frame, with end of list at end_at of the last segment with a chain offset."""
    address, length = case.segment_chain(lengths[-1:], [0])
    for level in reversed(range(len(lengths) - 1)):
        size, offset = lengths[level], offsets[level]
        if level == len(lengths) - 2:
            words = early_words(case, offset, end_at)
        else:
            words = case.data_run(offset)
        words.append(case.chain(address, length, offsets[level + 1] if level + 1 < len(offsets) else 0))
        words += [case.random_element() for _ in range(size - offset - 1)]
        address, length = case.segment(words), size
    chain_offset = frame_data + 1
    words = case.data_run(frame_data) + [case.chain(address, length, offsets[0])]
    words += [case.random_element() for _ in range(7 - chain_offset)]
    return case.frame([case.header(chain_offset)] + words)


def unmapped_chain(case, number, length=8):
    address = UNMAPPED + 0x1000 * number
    case.fault(address, 16 * length, FAULT_ERROR_END, 0)
    return case.chain(address, length)


def no_bit_frames(case):
    """Requests that end at an end-of-list element without a chain offset, or never reach one."""
    frames = [case.frame([case.header()] + early_words(case, 7, 1)),
              case.frame([case.header()] + early_words(case, 7, 6)),
              case.chained_frame(2, [8], last_flag=2),
              case.chained_frame(0, [6, 5], offsets=[3, 0], last_flag=1)]
    # end of list only behind the chain element
    words = case.data_run(2) + [case.chain(case.segment(case.data_run(3)), 3)] + early_words(case, 4, 0)
    frames.append(case.frame([case.header(3)] + words))
    frames.append(case.frame([case.header(4, no_data=True)] + early_words(case, 7, 0)))
    return frames


def case_eco(case):
    rng = case.rng

    # phase 0: the stale chain element of finding S4, of length 0 or with a failing read of an unmapped address
    s4_ids = list(range(100, 106))
    for k, message_id in enumerate(s4_ids):
        stale = case.chain(rng.getrandbits(40) << 4, 0) if k < 3 else unmapped_chain(case, k)
        case.post(message_id, early_frame(case, 7, 4, stale), 0)

    # phase 1: the next users of those IDs
    for k, message_id in enumerate(s4_ids):
        frame = case.unchained_frame(4 + k % 4) if k % 2 else case.chained_frame(k % 3, [rng.randint(2, 12)])
        case.post(message_id, frame, 1)

    # phases 2 and 3 (finding V4): one chained request a lane with a 64-element segment, then one early end a
    # lane in the frame walker, posted once the segments are read so that they land while those are walked
    for k in range(3):
        case.post(200 + k, case.chained_frame(1, [64]), 2)
    for k in range(3):
        case.post(203 + k, early_frame(case, 6, 3, stale_segment(case)), 3)

    # phase 4: early ends in segments whose own chain offset is not 0
    case.post(300, early_segment_frame(case, 1, [12, 4], [8], 4), 4)
    case.post(301, early_segment_frame(case, 0, [12, 4], [8], 0), 4)
    case.post(302, early_segment_frame(case, 2, [6, 10, 3], [5, 7], 2), 4)
    case.post(303, early_segment_frame(case, 3, [20, 2], [19], 18), 4)
    case.post(304, early_segment_frame(case, 1, [64, 64], [63], 40), 4)
    segment = case.segment(early_words(case, 5, 2) + [unmapped_chain(case, 9)])
    words = case.data_run(2) + [case.chain(segment, 6, 5)] + [case.random_element() for _ in range(4)]
    case.post(305, case.frame([case.header(3)] + words), 4)

    # phase 5: no early end, posted while the walks of phase 4 end in their segments
    for k, frame in enumerate(no_bit_frames(case) * 2):
        case.post(310 + k, frame, 5)

    # phase 6: early ends whose replies wait behind a slow back-end while later requests of the same lanes and
    # tracking bank are walked and written
    sticky = [401 + 4 * k for k in range(15)]
    frames = [early_frame(case, 7, 2, stale_segment(case)), early_segment_frame(case, 0, [10, 3], [6], 5),
              early_frame(case, 5, 1, case.chain(0, 0))]
    frames += no_bit_frames(case) + [case.unchained_frame(rng.randint(1, 7)) for _ in range(5)]
    frames.append(case.frame([case.header(chain_offset=9)] + early_words(case, 7, 0)))
    for message_id, frame in zip(sticky, frames):
        case.post(message_id, frame, 6)

    # phase 7: those IDs again, without an early end
    for message_id in sticky:
        case.post(message_id, rng.choice([case.unchained_frame(rng.randint(1, 7)), case.chained_frame(1, [4])]), 7)

    # phases 8 to 14: resets during early-ending walks, each followed by the same IDs. The testbench posts the
    # requests of phases 8 and 13 one at a time, each with its reset a different number of cycles into its walk.
    def early_mix(count):
        kinds = [lambda: early_frame(case, rng.randint(4, 7), rng.randint(2, 3), stale_segment(case)),
                 lambda: early_segment_frame(case, rng.randint(1, 2), [rng.randint(6, 16), 3], [5], rng.randint(1, 4))]
        return [kinds[k % 3 == 2]() for k in range(count)]

    def normal_mix(count):
        return [case.unchained_frame(rng.randint(1, 7)) if k % 2 else case.chained_frame(1, [rng.randint(2, 9)])
                for k in range(count)]

    landing_fault = case.frame([case.header(chain_offset=8)] + early_words(case, 7, 0))

    # phase 15, run ahead of phase 2 and posted one request at a time: walks whose later segments, read into
    # the half of the one before, have another chain offset and end at an end-of-list element, then a frame
    # read that fails after its first beat
    for k in range(3):
        case.post(500 + k, case.chained_frame(k % 2, [6, 4], offsets=[3, 0], last_flag=0), 15)
    for k in range(3):
        case.post(503 + k, case.chained_frame(k % 2, [6, 8, 8], offsets=[3, 5, 0], last_flag=2), 15)
    failed = case.unchained_frame(3)
    case.fault(failed * 128, 128, FAULT_ERROR, 2)
    case.post(506, failed, 15)

    # phases 16 and 17, run after phase 15: every walk slot of every lane with a 64-element segment, then two
    # walks a lane, with chain offsets 10 and 0, whose segments land in the slots' other halves while the last
    # long walk of the lane goes on
    for k in range(12):
        case.post(510 + k, case.chained_frame(0, [64]), 16)
    for k in range(6):
        frame = case.chained_frame(0, [20, 6], offsets=[10, 0]) if k % 2 == 0 else case.chained_frame(0, [20])
        case.post(530 + k, frame, 17)

    for phase, ids, frames in ((8, range(0, 9), early_mix(9)), (9, range(0, 9), normal_mix(5) + early_mix(4)),
                               (10, range(20, 32), early_mix(8) + normal_mix(4)),
                               (11, range(20, 32), normal_mix(10) + [landing_fault] * 2),
                               (12, range(40, 52), early_mix(12)), (13, range(60, 66), early_mix(6)),
                               (14, range(60, 66), normal_mix(3) + early_mix(3))):
        for message_id, frame in zip(ids, frames):
            case.post(message_id, frame, phase)


# The bench holds at most twelve runs and the base has twelve, so in the ECO revision the flow run goes on
# with these groups, as phases from ECO_PHASE on.

ECO_PHASE = 20


def case_flow_eco(case):
    case_flow(case)
    first = len(case.posts)
    case_eco(case)
    case.posts[first:] = [(ECO_PHASE + phase, post) for phase, post in case.posts[first:]]


CASES = {
    "workload": (case_workload, 1),
    "capacity": (case_capacity, 10),
    "chained": (case_chained, 2),
    "interleaved": (case_interleaved, 11),
    "credits": (case_credits, 13),
    "pool": (case_pool, 3),
    "latency": (case_latency, 4),
    "registers": (case_registers, 5),
    "errors": (case_errors, 6),
    "flow": (case_flow, 7),
    "resets": (case_resets, 8),
    "mixed": (case_mixed, 9),
}


# The released design has 3 lanes and its cases stand in the folder itself. Every other lane count gets all
# twelve cases in a folder of its own, and only the four that read LANES differ there beyond their first line.

RELEASED_LANES = 3
LANE_CASES = ("capacity", "chained", "credits", "interleaved")


def lane_folder(out, lanes):
    return out if lanes == RELEASED_LANES else out / f"lanes{lanes}"


def main():
    global LANES
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*")
    parser.add_argument("--eco", action="store_true", help="end-of-list rule of the ECO revision")
    parser.add_argument("--out", default=None)
    parser.add_argument("--lanes", type=int, action="append",
                        help="lanes of a built design, once for each (default 3 and 8, and 3 alone with --eco)")
    arguments = parser.parse_args()
    lane_counts = arguments.lanes or ([RELEASED_LANES] if arguments.eco else [RELEASED_LANES, 8])
    for lanes in lane_counts:
        if not 3 <= lanes <= 10:
            parser.error(f"{lanes} lanes, not 3 to 10")
    # the ECO's own phases post one long walk a walk slot of 3 lanes
    if arguments.eco and lane_counts != [RELEASED_LANES]:
        parser.error("the ECO cases are written for 3 lanes")
    out = Path(arguments.out or ("tests/cases/eco" if arguments.eco else "tests/cases"))
    builders = dict(CASES)
    if arguments.eco:
        builders["flow"] = (case_flow_eco, CASES["flow"][1])
    for name in arguments.names:
        if name not in builders:
            parser.error(f"no case {name}")

    for lanes in lane_counts:
        LANES = lanes
        folder = lane_folder(out, lanes)
        folder.mkdir(parents=True, exist_ok=True)
        command = "python3 model/mqe_cases.py" + (" --eco" if arguments.eco else "")
        if lanes != RELEASED_LANES:
            command += f" --lanes {lanes}"
        for name in arguments.names or sorted(builders):
            builder, seed = builders[name]
            case = Case(name, seed)
            builder(case)
            count = case.write(folder / f"{name}.hex", arguments.eco, command)
            print(f"{folder / name}.hex: {len(case.posts)} posts, {count} words")


if __name__ == "__main__":
    main()
