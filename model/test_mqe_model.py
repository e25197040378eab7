import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from mqe_model import (FAULT_ERROR, FAULT_SHORT, Fault, Memory, Model, Post, chain_element, counters,
                       data_element, header)
import mqe_cases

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


class EcoRule(unittest.TestCase):
    def stale_frame(self, stale):
        return [header(chain_offset=7)] + elements(4, end_at=3) + elements(2, base=0x5000) + [stale]

    def test_stale_chain_element_of_length_zero(self):
        memory = build(self.stale_frame(chain_element(SEGMENT, 0)))
        base = run(memory)
        self.assertTrue(base.error)
        self.assertEqual(flags(base.descriptors[-1]), (1, 1, 1))
        eco = run(memory, eco=True)
        self.assertFalse(eco.error)
        self.assertTrue(eco.early_end)
        self.assertEqual(len(eco.descriptors), 4)
        self.assertEqual([flags(d) for d in eco.descriptors], [(0, 0, 0)] * 3 + [(1, 0, 0)])
        self.assertEqual(eco.frame_descriptors, 4)
        self.assertEqual(eco.segment_reads, [])
        self.assertEqual((eco.reply_beat0 >> 32) & 3, 2)
        self.assertEqual((eco.reply_low >> 10) & 3, 2)

    def test_stale_chain_element_with_failing_read(self):
        memory = build(self.stale_frame(chain_element(SEGMENT, 8)), [(SEGMENT, elements(8, base=0x9000))])
        faults = {SEGMENT: Fault(FAULT_ERROR, 0)}
        base = run(memory, faults=faults)
        self.assertTrue(base.error)
        self.assertEqual(base.segment_reads, [(SEGMENT, 128)])
        eco = run(memory, faults=faults, eco=True)
        self.assertFalse(eco.error)
        self.assertTrue(eco.early_end)
        self.assertEqual(eco.segment_reads, [])
        self.assertEqual(len(eco.descriptors), 4)

    def test_end_of_list_in_segment_with_chain(self):
        segment = elements(3, end_at=1, base=0x9000) + [chain_element(SEGMENT2, 2)] + elements(2, base=0xA000)
        frame = [header(chain_offset=2)] + elements(1) + [chain_element(SEGMENT, 6, next_offset=3)] + elements(5)
        memory = build(frame, [(SEGMENT, segment), (SEGMENT2, elements(2, base=0xB000))])
        base = run(memory)
        self.assertFalse(base.early_end)
        self.assertEqual(len(base.descriptors), 1 + 3 + 2)
        self.assertEqual(base.segment_reads, [(SEGMENT, 96), (SEGMENT2, 32)])
        eco = run(memory, eco=True)
        self.assertTrue(eco.early_end)
        self.assertEqual([d & ((1 << 128) - 1) for d in eco.descriptors], frame[1:2] + segment[:2])
        self.assertEqual(flags(eco.descriptors[-1]), (1, 0, 0))
        self.assertEqual(eco.frame_descriptors, 1)
        self.assertEqual(eco.segment_reads, [(SEGMENT, 96)])

    def test_end_of_list_in_second_segment(self):
        first = elements(2, base=0x9000) + [chain_element(SEGMENT2, 5, next_offset=4)]
        second = elements(4, end_at=0, base=0xA000) + [chain_element(0x82000, 3)]
        frame = [header(chain_offset=1), chain_element(SEGMENT, 3, next_offset=2)] + elements(6)
        memory = build(frame, [(SEGMENT, first), (SEGMENT2, second)])
        eco = run(memory, eco=True)
        self.assertTrue(eco.early_end)
        self.assertEqual(len(eco.descriptors), 3)
        self.assertEqual(eco.segment_reads, [(SEGMENT, 48), (SEGMENT2, 80)])

    def test_end_of_list_without_chain_sets_no_bit(self):
        for eco in (False, True):
            outcome = run(build([header()] + elements(7, end_at=2)), eco=eco)
            self.assertFalse(outcome.early_end)
            self.assertEqual(len(outcome.descriptors), 3)
            frame = [header(chain_offset=2)] + elements(1) + [chain_element(SEGMENT, 8)] + elements(5)
            outcome = run(build(frame, [(SEGMENT, elements(8, end_at=2, base=0x9000))]), eco=eco)
            self.assertFalse(outcome.early_end)
            self.assertEqual(len(outcome.descriptors), 4)
            self.assertEqual((outcome.reply_beat0 >> 33) & 1, 0)
            self.assertEqual((outcome.reply_low >> 11) & 1, 0)

    def test_end_of_list_next_to_chain_element(self):
        frame = [header(chain_offset=7)] + elements(6, end_at=5) + [chain_element(SEGMENT, 2)]
        memory = build(frame, [(SEGMENT, elements(2, base=0x9000))])
        eco = run(memory, eco=True)
        self.assertTrue(eco.early_end)
        self.assertEqual(len(eco.descriptors), 6)
        self.assertEqual(run(memory).segment_reads, [(SEGMENT, 32)])

    def test_bit_belongs_to_its_request(self):
        chained = [header(chain_offset=1), chain_element(SEGMENT, 4)] + elements(6)
        early = [header(chain_offset=5)] + elements(4, end_at=0) + [chain_element(SEGMENT2, 2)] + elements(2)
        memory = build(chained, [(SEGMENT, elements(4, base=0x9000)), (SEGMENT2, elements(2, base=0xA000))])
        memory.write_words((FRAME + 1) * 128, early)
        posts = [Post(1, FRAME), Post(2, FRAME + 1), Post(3, FRAME), Post(2, FRAME)]
        outcomes = Model(memory, eco=True).run(posts)
        self.assertEqual([o.early_end for o in outcomes], [False, True, False, False])
        self.assertEqual([len(o.descriptors) for o in outcomes], [4, 1, 4, 4])

    def test_no_data_and_landing_faults_never_set_the_bit(self):
        frame = [header(chain_offset=3, no_data=True)] + elements(7, end_at=0)
        outcome = run(build(frame), eco=True)
        self.assertFalse(outcome.early_end)
        self.assertEqual(len(outcome.descriptors), 1)
        frame = [header(chain_offset=9)] + elements(7, end_at=0)
        outcome = run(build(frame), eco=True)
        self.assertTrue(outcome.landing_fault)
        self.assertFalse(outcome.early_end)
        self.assertEqual((outcome.reply_beat0 >> 33) & 1, 0)

    def test_revisions_agree_without_early_end(self):
        frame = [header(chain_offset=3)] + elements(2) + [chain_element(SEGMENT, 5, next_offset=3)] + elements(4)
        segment = elements(3, base=0x9000) + [chain_element(SEGMENT2, 2)] + elements(1)
        memory = build(frame, [(SEGMENT, segment), (SEGMENT2, elements(2, end_at=1, base=0xA000))])
        base, eco = run(memory), run(memory, eco=True)
        self.assertEqual(base.descriptors, eco.descriptors)
        self.assertEqual(base.segment_reads, eco.segment_reads)
        self.assertEqual(base.reply_beat0, eco.reply_beat0)
        self.assertFalse(eco.early_end)


class CaseLanes(unittest.TestCase):
    def tearDown(self):
        mqe_cases.LANES = mqe_cases.RELEASED_LANES

    def build(self, name, lanes):
        mqe_cases.LANES = lanes
        builder, seed = mqe_cases.CASES[name]
        case = mqe_cases.Case(name, seed)
        builder(case)
        return case

    def test_other_cases_do_not_read_the_lane_count(self):
        for name in sorted(set(mqe_cases.CASES) - set(mqe_cases.LANE_CASES)):
            released, wide = self.build(name, 3), self.build(name, 8)
            self.assertEqual(released.posts, wide.posts, name)
            self.assertEqual(released.memory.words, wide.memory.words, name)
            self.assertEqual(released.faults, wide.faults, name)
            self.assertEqual(released.parameters, wide.parameters, name)

    def test_lane_cases_follow_the_lane_count(self):
        for lanes in (3, 8, 10):
            chained = self.build("chained", lanes)
            window = chained.parameters["measure"] - chained.parameters["warmup"]
            self.assertEqual(window % (4 * lanes), 0)
            capacity = self.build("capacity", lanes)
            held = [post for phase, post in capacity.posts if phase == 1]
            self.assertEqual(len(held), 40 + 7 * lanes)
            credits = self.build("credits", lanes)
            self.assertEqual(sum(phase == 1 for phase, _ in credits.posts), 4 * lanes)
            self.assertEqual(sum(phase == 2 for phase, _ in credits.posts), 2 * lanes)


if __name__ == "__main__":
    unittest.main()
