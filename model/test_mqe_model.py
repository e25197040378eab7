import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from mqe_model import (FAULT_ERROR, FAULT_SHORT, Fault, Memory, Model, Post, chain_element, counters,
                       data_element, header)

FRAME = 5
SEGMENT = 0x80000
SEGMENT2 = 0x81000


def build(frame_words, segments=()):
    memory = Memory()
    memory.write_words(FRAME * 128, frame_words)
    for address, words in segments:
        memory.write_words(address, words)
    return memory


def elements(count, end_at=None, base=0x1000):
    return [data_element(base + 0x100 * i, 0x200 + i, end_of_list=(i == end_at)) for i in range(count)]


def flags(descriptor):
    return (descriptor >> 168) & 1, (descriptor >> 169) & 1, (descriptor >> 170) & 1


def run(memory, post=None, faults=None, eco=False):
    post = post or Post(message_id=7, frame_index=FRAME, be_status=0, be_bytes=0x1234, be_response=0xABCD)
    return Model(memory, faults, eco).run([post])[0]


class WalkRules(unittest.TestCase):
    def test_end_of_list_without_chain(self):
        frame = [header(function=0x42)] + elements(7, end_at=1)
        outcome = run(build(frame))
        self.assertEqual(len(outcome.descriptors), 2)
        self.assertEqual([flags(d)[0] for d in outcome.descriptors], [0, 1])
        first = outcome.descriptors[0]
        self.assertEqual(first & ((1 << 128) - 1), frame[1])
        self.assertEqual((first >> 128) & 0x3FF, 7)
        self.assertEqual((outcome.descriptors[1] >> 144) & 0xFFFF, 1)
        self.assertEqual((first >> 160) & 0xFF, 0x42)

    def test_last_frame_word_ends_walk(self):
        outcome = run(build([header()] + elements(7)))
        self.assertEqual(len(outcome.descriptors), 7)
        self.assertEqual(flags(outcome.descriptors[-1]), (1, 0, 0))
        self.assertEqual(outcome.frame_descriptors, 7)

    def test_chain_into_segment(self):
        frame = [header(chain_offset=3)] + elements(2) + [chain_element(SEGMENT, 3)] + elements(4, end_at=0)
        segment = elements(3, base=0x9000)
        outcome = run(build(frame, [(SEGMENT, segment)]))
        self.assertEqual([d & ((1 << 128) - 1) for d in outcome.descriptors], frame[1:3] + segment)
        self.assertEqual(outcome.segment_reads, [(SEGMENT, 48)])
        self.assertEqual([flags(d)[0] for d in outcome.descriptors], [0, 0, 0, 0, 1])
        self.assertEqual(outcome.frame_descriptors, 2)

    def test_end_of_list_before_chain_base_and_eco(self):
        frame = [header(chain_offset=5)] + elements(4, end_at=2) + [chain_element(SEGMENT, 2)] + elements(2)
        memory = build(frame, [(SEGMENT, elements(2, base=0x9000))])
        base = run(memory)
        self.assertEqual(len(base.descriptors), 6)
        self.assertFalse(base.early_end)
        eco = run(memory, eco=True)
        self.assertEqual(len(eco.descriptors), 3)
        self.assertTrue(eco.early_end)
        self.assertEqual((eco.reply_beat0 >> 33) & 1, 1)
        self.assertEqual((eco.reply_low >> 11) & 1, 1)

    def test_two_segments(self):
        frame = [header(chain_offset=1), chain_element(SEGMENT, 4, next_offset=2)] + elements(6)
        segment = elements(2, base=0x9000) + [chain_element(SEGMENT2, 1)] + elements(1, base=0xA000)
        outcome = run(build(frame, [(SEGMENT, segment), (SEGMENT2, elements(1, base=0xB000))]))
        self.assertEqual(len(outcome.descriptors), 3)
        self.assertEqual(outcome.segment_reads, [(SEGMENT, 64), (SEGMENT2, 16)])
        self.assertEqual(outcome.frame_descriptors, 0)

    def test_no_data(self):
        frame = [header(no_data=True, function=9)] + elements(7)
        outcome = run(build(frame))
        self.assertEqual(len(outcome.descriptors), 1)
        self.assertEqual(outcome.descriptors[0] & ((1 << 128) - 1), 0)
        self.assertEqual(flags(outcome.descriptors[0]), (1, 1, 0))


class Faults(unittest.TestCase):
    def test_header_offset_over_seven(self):
        for offset in (8, 9, 255):
            outcome = run(build([header(chain_offset=offset)] + elements(7)))
            self.assertTrue(outcome.error and outcome.landing_fault)
            self.assertEqual(outcome.descriptors, [])
            self.assertEqual(outcome.reply_beat0 >> 40 & 0xFF, 0)
            self.assertEqual(outcome.reply_beat1, 0)

    def test_bad_segment_length(self):
        for length, next_offset in ((0, 0), (65, 0), (200, 0), (5, 5), (5, 9)):
            frame = [header(chain_offset=2)] + elements(1) + [chain_element(SEGMENT, length, next_offset)] + elements(5)
            outcome = run(build(frame, [(SEGMENT, elements(8))]))
            self.assertTrue(outcome.error)
            self.assertFalse(outcome.landing_fault)
            self.assertEqual(len(outcome.descriptors), 2)
            self.assertEqual(flags(outcome.descriptors[1]), (1, 1, 1))
            self.assertEqual((outcome.reply_beat0 >> 16) & 0xFFFF, 2)

    def test_frame_read_fault(self):
        outcome = run(build([header()] + elements(7)), faults={FRAME * 128: Fault(FAULT_SHORT, 1)})
        self.assertTrue(outcome.landing_fault)
        self.assertEqual(outcome.reply_low & 0x7FF, 7 | 1 << 10)

    def test_segment_read_fault(self):
        frame = [header(chain_offset=3)] + elements(2) + [chain_element(SEGMENT, 4)] + elements(4)
        outcome = run(build(frame, [(SEGMENT, elements(4))]), faults={SEGMENT: Fault(FAULT_ERROR, 0)})
        self.assertEqual(len(outcome.descriptors), 3)
        self.assertEqual(flags(outcome.descriptors[2]), (1, 1, 1))
        self.assertEqual(outcome.segment_reads, [(SEGMENT, 64)])

    def test_duplicate_and_counters(self):
        memory = build([header()] + elements(7, end_at=0))
        posts = [Post(1, FRAME), Post(1, FRAME + 1, duplicate=True), Post(2, FRAME, be_status=3)]
        outcomes = Model(memory).run(posts)
        self.assertTrue(outcomes[1].refused)
        self.assertEqual((outcomes[2].reply_low >> 12) & 1, 1)
        self.assertEqual(counters(outcomes), {"REFUSED": 1, "ERRORS": 0, "REPLIES": 2})


if __name__ == "__main__":
    unittest.main()
