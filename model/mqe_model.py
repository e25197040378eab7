from dataclasses import dataclass, field

MASK64 = (1 << 64) - 1
MASK128 = (1 << 128) - 1

FRAME_BYTES = 128
FRAME_WORDS = 8
MAX_SEGMENT = 64

# read faults, keyed by the read's host address
FAULT_ERROR = 1       # error on beat k, the read runs to its full length
FAULT_ERROR_END = 2   # error and last on beat k
FAULT_SHORT = 3       # last on beat k, before the expected final beat
FAULT_LONG = 4        # k beats more than expected, last on the final one


@dataclass
class Fault:
    kind: int
    beat: int


@dataclass
class Post:
    message_id: int
    frame_index: int
    be_status: int = 0
    be_bytes: int = 0
    be_response: int = 0
    duplicate: bool = False


@dataclass
class Outcome:
    descriptors: list = field(default_factory=list)
    segment_reads: list = field(default_factory=list)
    frame_descriptors: int = 0
    error: bool = False
    early_end: bool = False
    landing_fault: bool = False
    refused: bool = False
    reply_beat0: int = 0
    reply_beat1: int = 0
    reply_low: int = 0

    @property
    def needs_completion(self):
        return bool(self.descriptors)


class Memory:
    def __init__(self):
        self.words = {}

    def write_word(self, address, value):
        assert address % 16 == 0
        self.words[address // 16] = value & MASK128

    def write_words(self, address, values):
        for i, value in enumerate(values):
            self.write_word(address + 16 * i, value)

    def read_word(self, address):
        return self.words.get(address // 16, 0)

    def read_words(self, address, count):
        return [self.read_word(address + 16 * i) for i in range(count)]


def header(chain_offset=0, function=0, no_data=False, reserved=0):
    return (chain_offset & 0xFF) | ((function & 0xFF) << 8) | (int(no_data) << 16) | ((reserved << 17) & MASK128)


def data_element(address, byte_count, end_of_list=False, reserved=0, bit126=0):
    return ((address & MASK64) | ((byte_count & 0xFFFFFFFF) << 64) | ((reserved & 0x3FFFFFFF) << 96)
            | ((bit126 & 1) << 126) | (int(end_of_list) << 127))


def chain_element(segment_address, length, next_offset=0, filler=0):
    # bits 95:80, 125:96 and both flags are ignored by the engine, so fill them
    return ((segment_address & MASK64) | ((length & 0xFF) << 64) | ((next_offset & 0xFF) << 72)
            | ((filler & 0xFFFF) << 80) | (((filler >> 16) & 0x3FFFFFFF) << 96) | (((filler >> 46) & 3) << 126))


def descriptor(element, message_id, index, function, last=False, empty=False, aborted=False):
    return ((element & MASK128) | ((message_id & 0x3FF) << 128) | ((index & 0xFFFF) << 144)
            | ((function & 0xFF) << 160) | (int(last) << 168) | (int(empty) << 169) | (int(aborted) << 170))


def reply_beat0(message_id, descriptors, error, early_end, be_status, be_bytes, frame_index):
    return ((message_id & 0xFFFF) | ((descriptors & 0xFFFF) << 16) | (int(error) << 32) | (int(early_end) << 33)
            | ((be_status & 0xFF) << 40) | ((be_bytes & 0xFFFFFFFF) << 64) | ((frame_index & 0xFFFFFFFF) << 96))


def reply_low(message_id, error, early_end, be_status):
    return (message_id & 0x3FF) | (int(error) << 10) | (int(early_end) << 11) | (int(be_status != 0) << 12)


def chain_fields(element):
    return element & MASK64, (element >> 64) & 0xFF, (element >> 72) & 0xFF


def segment_is_bad(length, next_offset):
    return length == 0 or length > MAX_SEGMENT or (next_offset != 0 and next_offset >= length)


class Model:
    def __init__(self, memory, faults=None, eco=False):
        self.memory = memory
        self.faults = faults or {}
        self.eco = eco

    def read_failed(self, address):
        return address in self.faults

    def allowed_reads(self, words, chain_offset):
        # every segment in the chain may be read, whether or not the walk
        # gets there, up to the first bad chain element or failed read
        reads = []
        elements, offset = words, chain_offset
        while offset != 0:
            address, length, next_offset = chain_fields(elements[offset])
            if length == 0 or length > MAX_SEGMENT:
                break
            reads.append((address, 16 * length))
            if self.read_failed(address) or (next_offset != 0 and next_offset >= length):
                break
            elements, offset = self.memory.read_words(address, length), next_offset
        return reads

    def walk(self, post):
        outcome = Outcome()
        frame_address = post.frame_index * FRAME_BYTES
        if self.read_failed(frame_address):
            outcome.error = outcome.landing_fault = True
            return outcome

        words = self.memory.read_words(frame_address, FRAME_WORDS)
        chain_offset = words[0] & 0xFF
        function = (words[0] >> 8) & 0xFF
        no_data = (words[0] >> 16) & 1
        if chain_offset >= FRAME_WORDS:
            outcome.error = outcome.landing_fault = True
            return outcome

        outcome.segment_reads = self.allowed_reads(words, chain_offset)
        sent = outcome.descriptors

        def send(element, last=False, empty=False, aborted=False):
            sent.append(descriptor(element, post.message_id, len(sent), function, last, empty, aborted))

        if no_data:
            send(0, last=True, empty=True)
            outcome.frame_descriptors = 1
            return outcome

        elements, offset, index, final = words, chain_offset, 1, FRAME_WORDS - 1
        chains_reached = 0
        while True:
            element = elements[index]
            if offset != 0 and index == offset:
                address, length, next_offset = chain_fields(element)
                chains_reached += 1
                if elements is words:
                    outcome.frame_descriptors = len(sent)
                if segment_is_bad(length, next_offset) or self.read_failed(address):
                    outcome.error = True
                    send(0, last=True, empty=True, aborted=True)
                    return outcome
                elements = self.memory.read_words(address, length)
                offset, index, final = next_offset, 0, length - 1
                continue

            end_of_list = (element >> 127) & 1
            ends = bool(end_of_list) and (offset == 0 or self.eco)
            if ends and offset != 0:
                outcome.early_end = True
            if index == final:
                ends = True
            send(element, last=ends)
            if ends:
                if elements is words:
                    outcome.frame_descriptors = len(sent)
                # a segment is read only once the walk reaches the chain element that names it, so an
                # early end leaves the rest of the chain unread
                if self.eco:
                    del outcome.segment_reads[chains_reached:]
                return outcome
            index += 1

    # reply addresses and ring slots follow the order of the replies, which only a
    # timed run decides, so the testbench checks those itself
    def reply(self, post, outcome):
        if outcome.landing_fault:
            status, byte_count, response = 0, 0, 0
        else:
            status, byte_count, response = post.be_status, post.be_bytes, post.be_response
        outcome.reply_beat0 = reply_beat0(post.message_id, len(outcome.descriptors), outcome.error,
                                          outcome.early_end, status, byte_count, post.frame_index)
        outcome.reply_beat1 = response & MASK64
        outcome.reply_low = reply_low(post.message_id, outcome.error, outcome.early_end, status)

    def run(self, posts):
        """Outcomes in post order; a duplicate post is refused."""
        outcomes = []
        for post in posts:
            if post.duplicate:
                outcomes.append(Outcome(refused=True))
                continue
            outcome = self.walk(post)
            self.reply(post, outcome)
            outcomes.append(outcome)
        return outcomes


def counters(outcomes):
    replied = [o for o in outcomes if not o.refused]
    return {
        "REFUSED": sum(o.refused for o in outcomes),
        "ERRORS": sum(o.error for o in replied),
        "REPLIES": len(replied) & 0xFFFF,
    }
