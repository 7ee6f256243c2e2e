"""Bit-exact reference model of the Evaporite-ARE encoder, in record order, and its decoder."""

from dataclasses import dataclass, field
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import tables  # noqa: E402

# CIGAR operations
OP_M, OP_I, OP_D, OP_N, OP_S, OP_H, OP_P, OP_EQ, OP_X = range(9)
QUERY_OPS = (OP_M, OP_I, OP_S, OP_EQ, OP_X)
ALIGNED_OPS = (OP_M, OP_EQ, OP_X)

# base codes
BASE_CODE = (1, 2, 4, 8)
BASE_INDEX = {1: 0, 2: 1, 4: 2, 8: 3}
BASE_N = 15

# bin types
MATCH, SUB_HIGH, SUB_LOW, KIND, LENGTH, BASE_HIGH, BASE_LOW, ESCAPE = range(8)

WINDOW_BASES = 8192
BANK_WORDS = 256
MAX_OPS = 12
MAX_LENGTH = 1023
LANES = 8


# Records

@dataclass
class Record:
    """A record as the parser sees it, after the format checks."""
    window: int
    op_count: int
    position: int
    length: int
    ops: list
    bases: list
    format_error: bool = False
    beat_error: bool = False
    header_beats: int = 1


def op_word(code, length):
    return (length << 4) | code


def record_beats(window, position, ops, bases, op_count=None, length=None, reserved=0):
    """Beats (tdata, tlast) of one record. op_count and length default to the true ones."""
    op_count = len(ops) if op_count is None else op_count
    length = len(bases) if length is None else length
    words = [op_word(code, size) for code, size in ops]
    header = window | (op_count << 8) | (position << 16) | (length << 32) | reserved
    for k, word in enumerate(words[:4]):
        header |= word << (64 + 16 * k)
    beats = [header]
    if len(words) > 4:
        beats.append(sum(word << (16 * j) for j, word in enumerate(words[4:12])))
    for start in range(0, len(bases), 32):
        beats.append(sum(code << (4 * i) for i, code in enumerate(bases[start:start + 32])))
    return [(data, index == len(beats) - 1) for index, data in enumerate(beats)]


def parse_record(beats):
    """Header fields, operations and bases of one record, given its beats up to tlast."""
    header = beats[0]
    window = header & 0xFF
    op_count = (header >> 8) & 0xF
    position = (header >> 16) & 0xFFFF
    length = (header >> 32) & 0xFFFF
    words = [(header >> (64 + 16 * k)) & 0xFFFF for k in range(4)]
    header_beats = 1
    if op_count > 4:
        extra = beats[1] if len(beats) > 1 else 0
        words += [(extra >> (16 * j)) & 0xFFFF for j in range(8)]
        header_beats = 2
    ops = [(word & 0xF, word >> 4) for word in words[:min(op_count, MAX_OPS)]]

    query = sum(size for code, size in ops if code in QUERY_OPS)
    bad_op = any(code > OP_X or size == 0 for code, size in ops)
    if op_count > MAX_OPS or length > MAX_LENGTH or bad_op or query != length:
        return Record(window, op_count, position, length, ops, [], format_error=True,
                      header_beats=header_beats)

    # missing base beats read as zero, extra ones are dropped
    base_beats = -(-length // 32)
    data = beats[header_beats:]
    beat_error = len(beats) != header_beats + base_beats
    data = (data + [0] * base_beats)[:base_beats]
    bases = [(data[i // 32] >> (4 * (i % 32))) & 0xF for i in range(length)]
    return Record(window, op_count, position, length, ops, bases, beat_error=beat_error,
                  header_beats=header_beats)


def split_packets(stream):
    """Cuts a beat stream (tdata, tlast) into packets at tlast."""
    packets, current = [], []
    for data, last in stream:
        current.append(data)
        if last:
            packets.append(current)
            current = []
    if current:
        raise ValueError("stream ends without tlast")
    return packets


# Reference windows

def window_beats(bases, count=BANK_WORDS):
    """Load beats (tdata, tlast) of a window of 2-bit base indices, count beats long."""
    words = []
    for word in range(count):
        chunk = bases[32 * word:32 * word + 32] if word < BANK_WORDS else []
        words.append(sum(base << (2 * i) for i, base in enumerate(chunk)))
    return [(data, index == count - 1) for index, data in enumerate(words)]


def newer(a, b):
    return 1 <= (a - b) % 256 <= 127


@dataclass
class Bank:
    state: str = "free"
    number: int = 0
    words: list = field(default_factory=lambda: [0] * BANK_WORDS)


class WindowTracker:
    """Bank and window rules, applied in record order.

    eager loads every window as soon as a bank is free; otherwise a window is
    loaded only when the head record waits for it. The two are the extremes
    of what the pins can do, and bank_order says which bank a load takes when
    both are free, which in the block depends on when the lanes let go.
    """

    def __init__(self, loads, eager=False, bank_order=(0, 1)):
        self.loads = loads
        self.eager = eager
        self.bank_order = bank_order
        self.banks = [Bank(), Bank()]
        self.next_load = 0
        self.newest = None
        self.load_errors = 0
        if eager:
            self.load_free()

    def load_one(self):
        free = [index for index in self.bank_order if self.banks[index].state == "free"]
        if not free or self.next_load >= len(self.loads):
            return False
        bank = self.banks[free[0]]
        beats = self.loads[self.next_load]
        if len(beats) != BANK_WORDS:
            self.load_errors += 1
        for word, data in enumerate(beats[:BANK_WORDS]):
            bank.words[word] = data
        bank.number = self.next_load % 256
        bank.state = "ready"
        self.newest = bank.number
        self.next_load += 1
        self.retire()
        return True

    def retire(self):
        # a number 128 or more loads behind N would read as a newer window's
        for bank in self.banks:
            if bank.state == "ready" and (self.newest - bank.number) % 256 >= 128:
                bank.state = "free"

    def load_free(self):
        while self.load_one():
            pass

    def drain(self, window):
        for bank in self.banks:
            if bank.state == "ready" and newer(window, bank.number):
                bank.state = "free"

    def decide(self, window):
        """Returns the bank index the record is coded against, or None for no reference."""
        while True:
            self.drain(window)
            for index, bank in enumerate(self.banks):
                if bank.state == "ready" and bank.number == window:
                    return index
            if self.newest is not None and not newer(window, self.newest):
                return None
            if not self.load_one():
                raise RuntimeError(f"record waits for window {window}, which is never loaded")

    def finish(self):
        """Loads left once every record is dealt; all must fit or the load stream stalls."""
        self.load_free()
        if self.next_load < len(self.loads):
            raise RuntimeError(f"{len(self.loads) - self.next_load} loads never find a free bank")


def touched_words(record):
    """Words of a window that a record's coding reads."""
    span = sum(size for code, size in record.ops if code in ALIGNED_OPS + (OP_D, OP_N))
    first = record.position // 32
    last = min((record.position + span + 1) // 32, BANK_WORDS - 1)
    return range(first, last + 1)


def window_outcomes(records, loads):
    """Bank words (or None) for each record, checked to be the same under every load timing."""
    outcomes = None
    for eager in (False, True):
        for order in ((0, 1), (1, 0)):
            tracker = WindowTracker(loads, eager, order)
            result = []
            for record in records:
                if record.format_error:
                    result.append(None)
                    continue
                bank = tracker.decide(record.window)
                if eager:
                    tracker.load_free()
                if bank is None:
                    result.append(None)
                else:
                    words = tracker.banks[bank].words
                    result.append({word: words[word] for word in touched_words(record)})
            tracker.finish()
            if outcomes is None:
                outcomes, load_errors = result, tracker.load_errors
            elif result != outcomes:
                raise RuntimeError("window outcome depends on load timing")
    return outcomes, load_errors


def bank_reference(words):
    """Reference base lookup for a record, from the words it reads; None gives A everywhere."""
    if words is None:
        return lambda position: 0
    return lambda position: (words[position // 32] >> (2 * (position % 32))) & 3 \
        if position < WINDOW_BASES else 0


def window_reference(bases):
    return lambda position: bases[position] if position < WINDOW_BASES else 0


# Dealing

# The parser deals a record to an idle lane, lowest first, and otherwise to the lane
# with the most free FIFO beats. Beyond the first records that choice depends on timing,
# so the model takes the assignment as an input. The bins don't depend on it.

def enabled_lanes(lane_mask, lanes=LANES):
    enabled = [lane for lane in range(lanes) if lane_mask >> lane & 1]
    if not enabled:
        raise ValueError("no lane enabled")
    return enabled


def round_robin(count, lane_mask=0xFF):
    """The enabled lanes in turn, which is the parser's choice for as long as every lane
    still codes its first record."""
    enabled = enabled_lanes(lane_mask)
    return [enabled[number % len(enabled)] for number in range(count)]


def random_assignment(count, lane_mask, seed):
    """The first record on the lowest enabled lane, as after every core reset, and the
    others on any enabled lane."""
    rng = random.Random(seed)
    enabled = enabled_lanes(lane_mask)
    return [enabled[0] if number == 0 else rng.choice(enabled) for number in range(count)]


def check_assignment(assignment, count, lane_mask):
    enabled = enabled_lanes(lane_mask)
    if len(assignment) != count:
        raise ValueError(f"assignment for {len(assignment)} records, not {count}")
    if assignment and assignment[0] != enabled[0]:
        raise ValueError(f"first record dealt to lane {assignment[0]}, not the lowest idle one")
    stray = sorted(set(assignment) - set(enabled))
    if stray:
        raise ValueError(f"records dealt to disabled lanes {stray}")


# Coder and byte stage

def next_state(state, lps):
    mps, sigma = state >> 7, state & 0x3F
    if not lps:
        return (mps << 7) | tables.next_index_mps(sigma)
    if sigma == 0:
        return (mps ^ 1) << 7
    return (mps << 7) | tables.NEXT_LPS[sigma]


class ByteStage:
    def __init__(self):
        self.output = []
        self.held = None
        self.run = 0
        self.longest_release = 0

    def push(self, value):
        carry, byte = value >> 8, value & 0xFF
        if self.held is None:
            if carry:
                raise RuntimeError("carry with no held byte")
            self.held = byte
        elif value == 0x0FF:
            self.run += 1
        else:
            if self.held + carry > 0xFF:
                raise RuntimeError("held byte overflows")
            self.output.append(self.held + carry)
            self.output += [0x00 if carry else 0xFF] * self.run
            self.longest_release = max(self.longest_release, self.run)
            self.run = 0
            self.held = byte

    def finish(self):
        self.output.append(self.held)
        self.output += [0xFF] * self.run
        self.longest_release = max(self.longest_release, self.run)
        self.held = None
        self.run = 0


class Encoder:
    """One lane's coder: contexts that persist, and range, low and c per record."""

    def __init__(self):
        self.contexts = [0] * (256 * 8)
        self.trace = None

    def clone(self):
        other = Encoder()
        other.__dict__.update(self.__dict__)
        other.contexts = list(self.contexts)
        other.events = list(self.events)
        other.stage = ByteStage()
        other.stage.__dict__.update(self.stage.__dict__)
        other.stage.output = list(self.stage.output)
        return other

    def start(self):
        self.range, self.low, self.pending = 510, 0, 0
        self.stage = ByteStage()
        self.bins = 0
        self.events = []

    def code(self, value, r, mps):
        range_mps = self.range - r
        carry_before = self.low >> (self.pending + 10)
        if value == mps:
            self.range = range_mps
        else:
            self.low += range_mps
            self.range = r
        if self.low >> (self.pending + 10) != carry_before:
            self.events.append(("carry", self.bins, self.pending, self.stage.run))
        shift = 9 - self.range.bit_length()
        if not 0 <= shift <= 6:
            raise RuntimeError(f"renormalization by {shift}")
        self.range <<= shift
        self.low <<= shift
        self.pending += shift
        if self.pending >= 8:
            value = self.low >> (self.pending + 2)
            if value >= 0x200:
                raise RuntimeError("second carry into one byte")
            self.low &= (1 << (self.pending + 2)) - 1
            self.pending -= 8
            self.stage.push(value)
        self.bins += 1

    def bin(self, kind, context, value):
        slot = 8 * context + kind
        state = self.contexts[slot]
        r = tables.LPS_RANGE[state & 0x3F][(self.range >> 6) & 3]
        mps = state >> 7
        position = self.bins
        self.code(value, r, mps)
        self.contexts[slot] = next_state(state, value != mps)
        if self.trace is not None:
            self.trace.append((position, kind, context, state, self.contexts[slot]))
        return value

    def bypass(self, value, width):
        for bit in reversed(range(width)):
            self.code((value >> bit) & 1, self.range >> 1, 0)
        return value

    def code_bins(self, bins):
        for item in bins:
            if item.context:
                self.bin(item.kind, item.index, item.value)
            else:
                self.code(item.value, self.range >> 1, 0)

    def end(self):
        """Flushes low; returns the record's bytes and the longest run released by the end step."""
        earlier = self.stage.longest_release
        self.stage.longest_release = 0
        flushed = self.low << (14 - self.pending)
        self.stage.push(flushed >> 16)
        self.stage.push((flushed >> 8) & 0xFF)
        self.stage.push(flushed & 0xFF)
        self.stage.finish()
        at_end = self.stage.longest_release
        self.stage.longest_release = max(earlier, at_end)
        return self.stage.output, at_end


class Decoder:
    """Mirror of Encoder: reads one record's coded bytes with the lane's contexts."""

    def __init__(self):
        self.contexts = [0] * (256 * 8)

    def start(self, data):
        self.stream = int.from_bytes(bytes(data), "big")
        self.total_bits = 8 * len(data)
        self.used_bits = 0
        self.range = 510
        self.offset = self.read(10)
        self.bins = 0
        self.decoded = []

    def read(self, count):
        self.used_bits += count
        shift = self.total_bits - self.used_bits
        chunk = self.stream >> shift if shift >= 0 else self.stream << -shift
        return chunk & ((1 << count) - 1)

    def decode(self, r, mps):
        range_mps = self.range - r
        if self.offset >= range_mps:
            value = mps ^ 1
            self.offset -= range_mps
            self.range = r
        else:
            value = mps
            self.range = range_mps
        shift = 9 - self.range.bit_length()
        self.range <<= shift
        self.offset = (self.offset << shift) | self.read(shift)
        self.bins += 1
        return value

    def bin(self, kind, context, value):
        slot = 8 * context + kind
        state = self.contexts[slot]
        mps = state >> 7
        value = self.decode(tables.LPS_RANGE[state & 0x3F][(self.range >> 6) & 3], mps)
        self.contexts[slot] = next_state(state, value != mps)
        self.decoded.append(Bin(True, value, kind, context))
        return value

    def bypass(self, value, width):
        result = 0
        for _ in range(width):
            bit = self.decode(self.range >> 1, 0)
            self.decoded.append(Bin(False, bit, 0, 0))
            result = (result << 1) | bit
        return result


# Binarization, shared by coder and decoder (the decoder passes None for every value)

@dataclass(frozen=True)
class Bin:
    context: bool
    value: int
    kind: int
    index: int


class BinList:
    """Takes the coder's place in walk and keeps the bins instead of coding them."""

    def __init__(self):
        self.bins = []

    def bin(self, kind, context, value):
        self.bins.append(Bin(True, int(value), kind, context))
        return value

    def bypass(self, value, width):
        for bit in reversed(range(width)):
            self.bins.append(Bin(False, (value >> bit) & 1, 0, 0))
        return value


def context_index(reference, ref_position, previous, read_position):
    return (reference(ref_position) << 6) | (previous << 4) \
        | (reference(ref_position + 1) << 2) | min(read_position // 64, 3)


def code_aligned(coder, index, ref, base):
    """One base of M, = or X against reference base index ref; base is None when decoding."""
    known = base is not None
    if coder.bin(MATCH, index, base == BASE_CODE[ref] if known else None):
        return BASE_CODE[ref]
    symbol = None
    if known:
        symbol = (BASE_INDEX[base] - ref) % 4 - 1 if base in BASE_INDEX else 3
    high = coder.bin(SUB_HIGH, index, symbol >> 1 if known else None)
    low = coder.bin(SUB_LOW, index, symbol & 1 if known else None)
    symbol = 2 * high + low
    if symbol == 3:
        return coder.bypass(base, 4)
    return BASE_CODE[(ref + symbol + 1) % 4]


def code_inserted(coder, index, base):
    """One base of I or S."""
    known = base is not None
    if coder.bin(ESCAPE, index, base not in BASE_INDEX if known else None):
        return coder.bypass(base, 4)
    symbol = BASE_INDEX[base] if known else None
    high = coder.bin(BASE_HIGH, index, symbol >> 1 if known else None)
    low = coder.bin(BASE_LOW, index, symbol & 1 if known else None)
    return BASE_CODE[2 * high + low]


def walk(coder, op_count, reference, position, ops=None, bases=None):
    known = ops is not None
    ref_position, read_position, previous = position, 0, 0
    out_ops, out_bases = [], []

    def context():
        return context_index(reference, ref_position, previous, read_position)

    for number in range(op_count):
        code, size = ops[number] if known else (None, None)

        # kind and length
        index = context()
        if coder.bin(KIND, index, code != OP_M if known else None):
            code = 1 + coder.bypass(code - 1 if known else None, 3)
        else:
            code = OP_M
        ones = 0
        while ones < 4 and coder.bin(LENGTH, index, size - 1 > ones if known else None):
            ones += 1
        size = 5 + coder.bypass(size - 5 if known else None, 12) if ones == 4 else ones + 1
        out_ops.append((code, size))

        # positions
        if code in ALIGNED_OPS:
            for _ in range(size):
                base = code_aligned(coder, context(), reference(ref_position),
                                    bases[read_position] if known else None)
                out_bases.append(base)
                previous = BASE_INDEX.get(base, 0)
                ref_position += 1
                read_position += 1
        elif code in (OP_I, OP_S):
            for _ in range(size):
                base = code_inserted(coder, context(), bases[read_position] if known else None)
                out_bases.append(base)
                previous = BASE_INDEX.get(base, 0)
                read_position += 1
        elif code in (OP_D, OP_N):
            ref_position += size
    return out_ops, out_bases


# Coded packets

def coded_header(sequence, record, no_reference):
    flags = int(no_reference) | (int(record.format_error) << 1) | (record.op_count << 4)
    return [sequence & 0xFF, sequence >> 8, record.window, flags,
            record.position & 0xFF, record.position >> 8,
            record.length & 0xFF, record.length >> 8]


def packet_beats(data):
    """Beats (tdata, tkeep, tlast) of one packet."""
    beats = []
    for start in range(0, len(data), 16):
        chunk = data[start:start + 16]
        word = sum(byte << (8 * i) for i, byte in enumerate(chunk))
        beats.append((word, (1 << len(chunk)) - 1, start + 16 >= len(data)))
    return beats


def packet_bytes(beats):
    data = []
    for word, keep, _ in beats:
        data += [(word >> (8 * i)) & 0xFF for i in range(16) if keep >> i & 1]
    return data


@dataclass
class Binarized:
    """A record as the parser and binarizer leave it, the same whichever lane codes it."""
    sequence: int
    record: Record
    no_reference: bool
    header: list
    bins: list


@dataclass
class Coded:
    sequence: int
    lane: int
    record: Record
    no_reference: bool
    packet: list
    bins: int
    events: list
    longest_release: int
    end_release: int
    trace: list = None


def binarize(sequence, record, words):
    no_reference = not record.format_error and words is None
    recorder = BinList()
    if not record.format_error:
        walk(recorder, record.op_count, bank_reference(words), record.position,
             record.ops, record.bases)
    return Binarized(sequence, record, no_reference,
                     coded_header(sequence, record, no_reference), recorder.bins)


class Core:
    """The lanes' coders, whose contexts persist from record to record."""

    def __init__(self, trace=False):
        self.lanes = [Encoder() for _ in range(LANES)]
        self.sequence = 0
        self.trace = trace

    def code(self, item, lane):
        encoder = self.lanes[lane]
        encoder.trace = [] if self.trace else None
        encoder.start()
        encoder.code_bins(item.bins)
        body, end_release = encoder.end()
        return Coded(item.sequence, lane, item.record, item.no_reference, item.header + body,
                     len(item.bins), encoder.events, encoder.stage.longest_release, end_release,
                     encoder.trace)

    def feed(self, record, words, lane):
        """Binarizes the next record in sequence and codes it on the given lane."""
        item = binarize(self.sequence, record, words)
        self.sequence = (self.sequence + 1) & 0xFFFF
        return self.code(item, lane)


def binarize_case(record_stream, load_stream):
    """Every record of a case from a fresh core, in input order, with the loads and LOAD_ERRORS."""
    records = [parse_record(beats) for beats in split_packets(record_stream)]
    loads = split_packets(load_stream)
    outcomes, load_errors = window_outcomes(records, loads)
    items = [binarize(sequence & 0xFFFF, record, words)
             for sequence, (record, words) in enumerate(zip(records, outcomes))]
    return items, loads, load_errors


def deal(items, assignment, trace=False):
    """Codes binarized records in input order, each on its lane of the assignment."""
    if len(assignment) != len(items):
        raise ValueError(f"assignment for {len(assignment)} records, not {len(items)}")
    core = Core(trace)
    return [core.code(item, lane) for item, lane in zip(items, assignment)]


# Decoder

def decode_lane(packets, windows):
    """Restores a lane's records from its packets in order; windows maps number to base indices."""
    decoder = Decoder()
    restored = []
    for data in packets:
        sequence = data[0] | data[1] << 8
        window, flags = data[2], data[3]
        position = data[4] | data[5] << 8
        length = data[6] | data[7] << 8
        op_count = flags >> 4
        result = dict(sequence=sequence, window=window, op_count=op_count, position=position,
                      length=length, no_reference=bool(flags & 1),
                      format_error=bool(flags & 2), ops=[], bases=[], bins=0, decoded=[])
        if flags & 2:
            if data[8:] != [0, 0, 0]:
                raise ValueError(f"record {sequence}: format error with coded bytes")
        else:
            if flags & 1:
                reference = bank_reference(None)
            else:
                reference = window_reference(windows[window])
            decoder.start(data[8:])
            ops, bases = walk(decoder, op_count, reference, position)
            if decoder.used_bits > decoder.total_bits:
                raise ValueError(f"record {sequence}: decoder read past its bytes")
            result.update(ops=ops, bases=bases, bins=decoder.bins, decoded=decoder.decoded)
        restored.append(result)
    return restored


def load_windows(loads):
    """Window contents by number as base indices, as the decoder sees them."""
    windows = {}
    for number, beats in enumerate(loads):
        bases = []
        for word in range(BANK_WORDS):
            data = beats[word] if word < len(beats) else 0
            bases += [(data >> (2 * i)) & 3 for i in range(32)]
        windows[number % 256] = bases
    return windows
