#!/usr/bin/env python3
"""Writes tests/cases from the reference model and checks every case by decoding it."""

import argparse
import filecmp
import pathlib
import random
import shutil
import sys
import tempfile

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import evaporite_model as model  # noqa: E402
from evaporite_model import (OP_M, OP_I, OP_D, OP_N, OP_S, OP_H, OP_P, OP_EQ, OP_X,  # noqa: E402
                             BASE_CODE, BASE_N)

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"


class Case:
    def __init__(self, name, summary, lane_mask=0xFF):
        self.name = name
        self.summary = summary
        self.lane_mask = lane_mask
        self.records = []
        self.loads = []
        self.notes = []
        self.trace = False
        self.report = None

    def load(self, bases, count=model.BANK_WORDS):
        self.loads.append(model.window_beats(bases, count))
        return len(self.loads) - 1

    def add(self, window, position, ops, bases, **fields):
        self.records.append(model.record_beats(window, position, ops, bases, **fields))

    def add_beats(self, beats):
        self.records.append(beats)


# Reads

def random_window(rng):
    return [rng.randrange(4) for _ in range(model.WINDOW_BASES)]


def aligned_bases(rng, window, position, count, substitution=0.01, unknown=0.002):
    bases = []
    for offset in range(count):
        ref = window[position + offset] if position + offset < model.WINDOW_BASES else 0
        roll = rng.random()
        if roll < unknown:
            bases.append(BASE_N)
        elif roll < unknown + substitution:
            bases.append(BASE_CODE[(ref + rng.randrange(1, 4)) % 4])
        else:
            bases.append(BASE_CODE[ref])
    return bases


def random_bases(rng, count, unknown=0.002):
    return [BASE_N if rng.random() < unknown else BASE_CODE[rng.randrange(4)] for _ in range(count)]


def long_jump(rng):
    """A splice junction (N of 100 to 2,000 bases) or a deletion longer than two words."""
    if rng.random() < 0.6:
        return (OP_N, rng.randint(100, 2000))
    return (OP_D, rng.randint(65, 300))


def split_length(rng, total, parts, smallest):
    """Random sizes of at least `smallest` that add up to `total`."""
    cuts = sorted(rng.sample(range(1, total - parts * smallest + parts), parts - 1))
    sizes = [b - a for a, b in zip([0] + cuts, cuts + [total - parts * smallest + parts])]
    return [size + smallest - 1 for size in sizes]


def spliced_cigar(rng, length):
    """Five to eight operations: clips, small indels and at most one splice junction."""
    events = rng.randint(2, 3)
    clips = [rng.random() < 0.5 for _ in range(2)]
    if events == 3:
        clips[rng.randrange(2)] = False
    front, back = (rng.randint(2, 20) if clip else 0 for clip in clips)
    gaps = []
    for _ in range(events):
        roll = rng.random()
        if roll < 0.12 and all(code != OP_N for code, _ in gaps):
            gaps.append((OP_N, rng.randint(100, 2000)))
        elif roll < 0.65:
            gaps.append((OP_I, rng.randint(1, 4)))
        else:
            gaps.append((OP_D, rng.randint(1, 4)))
    inserted = sum(size for code, size in gaps if code == OP_I)
    matched = split_length(rng, length - front - back - inserted, events + 1, 8)
    ops = [(OP_S, front)] if front else []
    for segment, gap in zip(matched, gaps + [None]):
        ops.append((OP_M, segment))
        if gap:
            ops.append(gap)
    return ops + ([(OP_S, back)] if back else [])


def realistic_cigar(rng, length=150):
    roll = rng.random()
    if roll < 0.025:
        split = rng.randint(20, length - 20)
        return [(OP_M, split), long_jump(rng), (OP_M, length - split)]
    if roll < 0.125:
        return spliced_cigar(rng, length)
    if roll < 0.75:
        return [(OP_M, length)]
    if roll < 0.84:
        clip = rng.randint(2, 30)
        return [(OP_S, clip), (OP_M, length - clip)]
    if roll < 0.91:
        clip = rng.randint(2, 30)
        return [(OP_M, length - clip), (OP_S, clip)]
    size = rng.randint(1, 3)
    split = rng.randint(20, length - 20 - size)
    if roll < 0.96:
        return [(OP_M, split), (OP_I, size), (OP_M, length - split - size)]
    return [(OP_M, split), (OP_D, size), (OP_M, length - split)]


def reference_span(ops):
    return sum(size for code, size in ops if code in (OP_M, OP_EQ, OP_X, OP_D, OP_N))


def read_bases(rng, window, position, ops, substitution=0.01, unknown=0.002):
    """Bases of a read with the given CIGAR, from the window with some differences."""
    bases, ref_position = [], position
    for code, size in ops:
        if code in (OP_M, OP_EQ, OP_X):
            bases += aligned_bases(rng, window, ref_position, size, substitution, unknown)
            ref_position += size
        elif code in (OP_I, OP_S):
            bases += random_bases(rng, size, unknown)
        elif code in (OP_D, OP_N):
            ref_position += size
    return bases


def realistic_reads(rng, window, count, length=150):
    reads = []
    for _ in range(count):
        ops = realistic_cigar(rng, length)
        position = rng.randrange(model.WINDOW_BASES - reference_span(ops))
        reads.append((position, ops))
    reads.sort()
    return [(position, ops, read_bases(rng, window, position, ops)) for position, ops in reads]


def workload(case, rng, windows, per_window):
    for _ in range(windows):
        bases = random_window(rng)
        number = case.load(bases)
        for position, ops, read in realistic_reads(rng, bases, per_window):
            case.add(number, position, ops, read)


# Cases

def case_workload():
    case = Case("workload", "Realistic 150-base reads over three random windows, in window order.")
    workload(case, random.Random(101), 3, 270)
    case.notes = [
        "The reads of this and the other realistic cases are mostly a single match, with soft "
        "clips and small insertions and deletions. About one in twenty has a splice junction "
        "(N of 100 to 2,000 bases) or a deletion of more than 64 bases, so that the lane must "
        "refill its reference words, and about one in ten has five to eight operations (clips, "
        "small indels and at most one junction), so that operations 5 to 8 come in beat 1."]
    return case


def case_latency_offsets():
    case = Case("latency_offsets", "Eight pairs of 40M records, then one 40M record for every "
                "start offset 0 to 31 within a word, one window, all reads matching.")
    rng = random.Random(102)
    bases = random_window(rng)
    number = case.load(bases)
    words = rng.sample(range(model.BANK_WORDS - 3), 2 * model.LANES + 32)
    offsets = [rng.randrange(32) for _ in range(2 * model.LANES)] + list(range(32))
    for offset, word in zip(offsets, words):
        position = 32 * word + offset
        case.add(number, position, [(OP_M, 40)], aligned_bases(rng, bases, position, 40, 0, 0))
    case.notes = ["The testbench sends each pair back to back to one lane while the output is "
                  "stalled, pair i to lane i, and the other records one at a time, each to an "
                  "idle lane."]
    return case


def upper_inserted(contexts, index):
    """The base of I or S whose bins are all LPS or bypass 1, so it takes the upper subinterval.
    N is picked when the escape is the LPS, since its bypass bins are 1."""
    slot = 8 * index
    if contexts[slot + model.ESCAPE] >> 7 == 0:
        return BASE_N
    high = 1 - (contexts[slot + model.BASE_HIGH] >> 7)
    low = 1 - (contexts[slot + model.BASE_LOW] >> 7)
    return BASE_CODE[2 * high + low]


class SteeredBases:
    """Bases of a read that is aligned for its first bases and clipped after them, each
    chosen when the coder reaches it."""

    def __init__(self, encoder, reference, position, aligned, choose):
        self.encoder = encoder
        self.reference = reference
        self.position = position
        self.aligned = aligned
        self.choose = choose
        self.previous = 0
        self.chosen = []

    def __getitem__(self, offset):
        ref_position = self.position + min(offset, self.aligned)
        index = model.context_index(self.reference, ref_position, self.previous, offset)
        base = self.choose(self.encoder, offset, index, self.reference(ref_position))
        self.chosen.append(base)
        self.previous = model.BASE_INDEX.get(base, 0)
        return base


def steer(encoder, reference, position, ops, choose):
    encoder.start()
    aligned = ops[0][1]
    bases = SteeredBases(encoder, reference, position, aligned, choose)
    model.walk(encoder, len(ops), reference, position, ops, bases)
    return bases.chosen


def case_latency_flush():
    case = Case("latency_flush", "Eight records, one to each lane, that end within a few cycles of "
                "each other when sent back to back, each releasing a long run of 0xFF bytes at its "
                "end step.")
    rng = random.Random(103)
    bases = random_window(rng)
    number = case.load(bases)
    words = [data for data, _ in model.window_beats(bases)]
    reference = model.bank_reference(words)
    positions = [32 * word + rng.randrange(32) for word in rng.sample(range(8, 200), 8)]

    # Matches, then a soft clip in which every bin takes the upper subinterval, so the
    # coder's top stays put and low fills with ones that the byte stage holds as a 0xFF
    # run until the end step. The clip's contexts are fresh whatever the prefix.
    def build(position, prefix, tail):
        while True:
            ops = [(OP_M, prefix), (OP_S, tail)]
            read = steer(model.Encoder(), reference, position, ops,
                         lambda encoder, offset, index, ref: BASE_CODE[ref] if offset < prefix
                         else upper_inserted(encoder.contexts, index))
            beats = model.record_beats(number, position, ops, read)
            coded = model.Core().feed(model.parse_record([data for data, _ in beats]), words, 0)
            if coded.end_release >= 68:
                return ops, read, coded, tail
            tail += 4

    # Record i is accepted after the beats of records 0 to i-1 and codes a bin a cycle,
    # so the later records get fewer bins to end together.
    first = [build(position, 16, 100) for position in positions]
    tails = [result[3] for result in first]
    target = max(coded.bins + sum(1 + -(-len(read) // 32) for _, read, _, _ in first[:index])
                 for index, (_, _, coded, _) in enumerate(first))

    def align(target):
        start, reads = 0, []
        for index, position in enumerate(positions):
            estimate = 16 + target - start - first[index][2].bins
            for prefix in sorted(range(16, estimate + 24), key=lambda value: abs(value - estimate)):
                ops, read, coded, _ = build(position, prefix, tails[index])
                if abs(start + coded.bins - target) <= 2:
                    break
            else:
                return None
            reads.append((position, ops, read, coded, start))
            start += 1 + -(-len(read) // 32)
        return reads

    while not (reads := align(target)):
        target += 4

    record_beats = sum(1 + -(-len(read) // 32) for _, _, read, _, _ in reads)
    fewest_bins = min(coded.bins for _, _, _, coded, _ in reads)
    lines = ["Counting one record beat a cycle from the first header, the records' last bins "
             f"are coded at cycle {target} (within two) plus the first-bin latency, if the "
             "lanes never wait for bases. Each record is a run of matches and a soft clip "
             "whose bases are chosen one by one so that every bin takes the upper "
             "subinterval, which keeps the coder's top fixed and fills low with ones.", "",
             f"Every record has at least {fewest_bins} bins and the case has {record_beats} "
             "record beats, so no lane is idle again before the eighth record is dealt. The "
             "parser therefore deals record i to lane i, the lowest idle lane, whatever the "
             "timing, and every record is coded from zeroed contexts. The round-robin "
             "assignment of the generator is the same.", "",
             ".. list-table::", "   :header-rows: 1", "", "   * - Record", "     - CIGAR",
             "     - Beats", "     - Bins", "     - Coded bytes",
             "     - 0xFF run released at the end step"]
    for index, (position, ops, read, coded, _) in enumerate(reads):
        case.add(number, position, ops, read)
        lines += [f"   * - {index}", f"     - {ops[0][1]}M{ops[1][1]}S",
                  f"     - {1 + -(-len(read) // 32)}", f"     - {coded.bins}",
                  f"     - {len(coded.packet)}", f"     - {coded.end_release}"]
    case.notes = lines

    def report(coded):
        if [item.lane for item in coded] != list(range(8)):
            raise RuntimeError("latency_flush records are not dealt to lanes 0 to 7")
        if min(item.bins for item in coded) <= sum(len(beats) for beats in case.records):
            raise RuntimeError("a latency_flush lane can go idle before the last record is dealt")
        if min(item.end_release for item in coded) < 64:
            raise RuntimeError("latency_flush run shorter than 64 bytes")
        return []
    case.report = report
    return case


def case_reset_core():
    phases = []
    for phase, (count, seed) in enumerate(((60, 104), (30, 204))):
        case = Case(f"reset_core/phase{phase}", "")
        workload(case, random.Random(seed), 1, count)
        phases.append(case)
    phases[0].summary = "Realistic reads over one window, sent before the core reset."
    phases[1].summary = ("Realistic reads over one window sent after the core reset, with the "
                         "windows loaded again from window 0.")
    return phases


def simple_workload(name, summary, seed, windows, per_window, lane_mask=0xFF):
    case = Case(name, summary, lane_mask)
    workload(case, random.Random(seed), windows, per_window)
    return case


FAR_WINDOW = 127
UNLOADED_WINDOW = 130


def case_windows():
    case = Case("windows", "Window and bank rules: a record that names a window after two "
                "windows without reads, records for windows that have been drained, a window "
                "field far in the past, records that name a window not yet loaded, short and long "
                "loads, and an alignment that runs past the end of its window.")
    rng = random.Random(105)
    windows = {}
    for number in range(12):
        bases = random_window(rng)
        windows[number] = bases
        count = {10: 200, 11: 260}.get(number, model.BANK_WORDS)
        case.load(bases, count)

    def read(number, count=1, limit=model.WINDOW_BASES, window_field=None):
        for position, ops, bases in realistic_reads(rng, windows[number], count):
            position = min(position, limit - reference_span(ops) - 2)
            bases = read_bases(rng, windows[number], position, ops)
            case.add(number if window_field is None else window_field, position, ops, bases)

    for number in range(6):
        read(number, 3)
    read(8, 3)
    read(5)
    read(7)
    read(8, window_field=(8 + 150) % 256)
    case.add(UNLOADED_WINDOW, 1000, [(OP_M, 20), (OP_I, 0), (OP_M, 10)], random_bases(rng, 30))
    read(9, 2)
    position = model.WINDOW_BASES - 60
    ops = [(OP_M, 150)]
    case.add(9, position, ops, read_bases(rng, windows[9], position, ops))
    read(10, 3, limit=32 * 190)
    read(11, 3)

    # One-beat loads take the window numbers past 64 and up to 126, then window 127 is
    # loaded in full. The first record for 127 waits and drains every load before it.
    for _ in range(12, FAR_WINDOW):
        case.load(random_window(rng), 1)
    windows[FAR_WINDOW] = random_window(rng)
    case.load(windows[FAR_WINDOW])
    read(FAR_WINDOW, 2)
    case.notes = [
        "Windows 0 to 11 are loaded in order. Window 10 is a short load of 200 beats and "
        "window 11 a long load of 260 beats, so LOAD_ERRORS is 2. Records come for windows "
        "0 to 5 (three each, window 5 last) and then for window 8, so windows 6 and 7 have "
        "no reads. Then come a record for window 5 and one for window 7, both drained by "
        "then, and one whose window field is 158, which is older than window 8. These three "
        "are coded without reference. A format error (an operation of length 0) names "
        f"window {UNLOADED_WINDOW}, which is never loaded, and must neither wait nor drain. "
        "Records for window 9 follow, the last of them at position 8,132, so its alignment "
        "runs past the end of the window. The records for window 10 use only its first 190 words.",
        "",
        f"Windows 12 to {FAR_WINDOW - 1} are loads of a single beat, and window {FAR_WINDOW} is "
        f"loaded in full, so {FAR_WINDOW + 1} windows are loaded in all, N ends at "
        f"{FAR_WINDOW} and LOAD_ERRORS at {FAR_WINDOW - 10}. The last two records name "
        f"window {FAR_WINDOW} while window 11 is the newest, so the first of them waits, "
        "and every single-beat load is drained as soon as it is ready."]
    return case


def case_alphabet():
    case = Case("alphabet", "Every base code in clips, insertions and substitutions, every CIGAR "
                "operation, long operations with escaped lengths, and format errors.")
    rng = random.Random(106)
    bases = random_window(rng)
    number = case.load(bases)
    codes = list(range(16))

    def matching(position, count):
        return aligned_bases(rng, bases, position, count, 0, 0)

    def add(position, ops, read, **fields):
        case.add(number, position, ops, read, **fields)

    def mismatches(position, count):
        return [BASE_CODE[(bases[position + offset] + rng.randrange(1, 4)) % 4]
                for offset in range(count)]

    errors = []
    add(100, [(OP_S, 16), (OP_M, 40), (OP_S, 16)], codes + matching(100, 40) + codes[::-1])
    add(300, [(OP_M, 30), (OP_I, 16), (OP_M, 30)], matching(300, 30) + codes + matching(330, 30))
    read = matching(500, 64)
    for code in codes:
        read[4 * code + 1] = code
    add(500, [(OP_M, 64)], read)
    errors.append("op_count 13")
    ops = [(OP_M, 10)] * 12
    add(900, ops, matching(900, 120), op_count=13)

    # every operation, twelve of them
    ops = [(OP_H, 5), (OP_S, 6), (OP_M, 20), (OP_I, 4), (OP_M, 10), (OP_D, 7), (OP_M, 15),
           (OP_N, 200), (OP_EQ, 12), (OP_X, 8), (OP_P, 3), (OP_H, 2)]
    position = 1200
    read = random_bases(rng, 6) + matching(position, 20) + random_bases(rng, 4) \
        + matching(position + 20, 10) + matching(position + 37, 15) \
        + matching(position + 252, 12) + mismatches(position + 264, 8)
    add(position, ops, read)
    errors.append("length 1024")
    add(1500, [(OP_M, 1024)], matching(1500, 1024))

    # long operations with escaped lengths
    ops = [(OP_S, 100), (OP_M, 500), (OP_N, 4095), (OP_D, 1000), (OP_I, 300), (OP_M, 100),
           (OP_H, 4095), (OP_P, 4095)]
    position = 1000
    read = random_bases(rng, 100, 0.05) + matching(position, 500) + random_bases(rng, 300, 0.05) \
        + matching(position + 5595, 100)
    add(position, ops, read)
    errors.append("operation length 0")
    add(2000, [(OP_M, 20), (OP_I, 0), (OP_M, 10)], matching(2000, 30))

    # lengths at the escape and beat boundaries
    add(2100, [(OP_M, 4), (OP_I, 5), (OP_M, 23)], matching(2100, 4) + random_bases(rng, 5)
        + matching(2104, 23))
    add(2200, [(OP_M, 33)], matching(2200, 33))
    add(2300, [(OP_M, 1)], matching(2300, 1))
    errors.append("query length differs from length")
    add(2400, [(OP_M, 50)], matching(2400, 49))
    add(2500, [], [])
    add(2600, [(OP_H, 30), (OP_P, 5)], [])
    errors.append("operation code 9")
    add(2700, [(OP_M, 20), (9, 5), (OP_M, 10)], matching(2700, 30))

    ops = [(OP_M, 3), (OP_I, 1), (OP_M, 3), (OP_D, 1), (OP_EQ, 2)]
    add(2800, ops, matching(2800, 3) + [BASE_N] + matching(2803, 3) + matching(2807, 2))
    ops = [(OP_S, 5), (OP_M, 10), (OP_I, 2), (OP_M, 10), (OP_S, 5)] * 2 + [(OP_X, 4), (OP_M, 6)]
    add(2900, ops,
        random_bases(rng, 5, 0.5) + matching(2900, 10) + [13, 11] + matching(2910, 10)
        + random_bases(rng, 5, 0.5) + random_bases(rng, 5, 0.5) + matching(2920, 10) + [7, 3]
        + matching(2930, 10) + random_bases(rng, 5, 0.5) + mismatches(2940, 4) + matching(2944, 6))
    add(3100, [(OP_M, 40)], matching(3100, 40), reserved=(0xA << 12) | (0xBEEF << 48))
    errors.append("operation code 15 in the second beat")
    add(3200, [(OP_M, 10)] * 5 + [(15, 3)], matching(3200, 50))
    add(3300, [(OP_M, 1023)], aligned_bases(rng, bases, 3300, 1023, 0.05, 0.02))

    # beat count errors: the record is coded with missing bases read as 0 and extra beats dropped
    beats = model.record_beats(number, 4500, [(OP_M, 70)], matching(4500, 70))
    case.add_beats(beats[:-2] + [(beats[-2][0], True)])
    errors.append("a base beat missing")
    beats = model.record_beats(number, 4600, [(OP_M, 40)], matching(4600, 40))
    case.add_beats(beats[:-1] + [(beats[-1][0], False), (rng.getrandbits(128), True)])
    errors.append("an extra beat")
    add(4700, [(OP_EQ, 32), (OP_X, 32)], matching(4700, 32) + mismatches(4732, 32))

    # every operation code at each of the twelve places, in nine records
    position = 5200
    for shift in range(9):
        ops = [((place + shift) % 9, 1 + (place + shift) % 4) for place in range(12)]
        read, ref_position = [], position
        for code, size in ops:
            if code in (OP_M, OP_EQ):
                read += matching(ref_position, size)
            elif code == OP_X:
                read += mismatches(ref_position, size)
            elif code in (OP_I, OP_S):
                read += random_bases(rng, size)
            if code in (OP_M, OP_EQ, OP_X, OP_D, OP_N):
                ref_position += size
        add(position, ops, read)
        position += 100

    case.notes = [
        "The format errors, in stream order, are: " + ", ".join(errors) + ". The last two "
        "have a valid header, so they are coded as usual with a missing base read as code 0 "
        "and the extra beat dropped, and only counted in FORMAT_ERRORS. The others are coded "
        "as their raw header with the format flag and no bins. A record with reserved header "
        "bits set, records of length 0 and a record of 1,023 bases are also included. The "
        "last nine records have twelve operations each and put every operation code at each "
        "of the twelve places, so that every place of the parser's format check and query "
        "length sees every code."]
    return case


RUN_CARRIED = 64


def straddles(encoder):
    """True while a carry can still reach the bytes that the byte stage holds."""
    boundary = 1 << (encoder.pending + 10)
    return encoder.low < boundary < encoder.low + encoder.range


def carried_run(encoder, bases, reference, position, aligned, clip, rng, shortest, following):
    """Bases of an aligned prefix with many differences and a soft clip in which the coder's
    interval is kept across the carry boundary until at least `shortest` 0xFF bytes are
    outstanding, then released by a carry with `following` or more clip bases still to come.
    Returns the read, or None when no such carry was reached."""
    prefix = aligned_bases(rng, bases, position, aligned, 0.3, 0.1)
    state = {"keeping": False, "carried": False}

    def choose(encoder, offset, index, ref):
        if offset < aligned:
            return prefix[offset]
        left = aligned + clip - offset
        if state["carried"] or left <= following:
            return BASE_CODE[rng.randrange(4)]
        # The clip's first bases train the escape contexts, so that escaped bases, whose
        # bypass bins can't be steered, are rare.
        if not state["keeping"]:
            if offset - aligned >= 250 and straddles(encoder) and encoder.stage.held is not None:
                state["keeping"] = True
            else:
                return BASE_CODE[rng.randrange(4)]
        keeping, carrying = [], []
        released = len(encoder.stage.output)
        for base in range(16):
            trial = encoder.clone()
            mark = len(trial.events)
            model.code_inserted(trial, index, base)
            if len(trial.events) > mark:
                carrying.append(base)
            elif straddles(trial) and len(trial.stage.output) == released:
                keeping.append(base)
        if encoder.stage.run >= shortest and carrying:
            state["carried"] = True
            return carrying[0]
        if keeping:
            return keeping[0]
        state["keeping"] = False
        return BASE_CODE[rng.randrange(4)]

    read = steer(encoder, reference, position, [(OP_M, aligned), (OP_S, clip)], choose)
    return read if state["carried"] else None


def released_at_end(encoder, reference, position, prefix, tail):
    """Matches, then a soft clip whose every bin takes the upper subinterval, so the end
    step releases a long run of 0xFF bytes."""
    ops = [(OP_M, prefix), (OP_S, tail)]
    return ops, steer(encoder, reference, position, ops,
                      lambda encoder, offset, index, ref: BASE_CODE[ref] if offset < prefix
                      else upper_inserted(encoder.contexts, index))


def case_carry():
    case = Case("carry", "Records in which a carry reaches the byte stage at every pending bit "
                "count c from 0 to 7, with and without 0xFF bytes outstanding, a long run "
                "released by a carry in the middle of a record, and a long run released at an "
                "end step, all on lane 7 (lane enable mask 0x80).", lane_mask=0x80)
    rng = random.Random(107)
    bases = random_window(rng)
    number = case.load(bases)
    words = [data for data, _ in model.window_beats(bases)]
    reference = model.bank_reference(words)
    core = model.Core()
    cells = {}

    # Each record is steered against the contexts that the records before it leave on its
    # lane, so the lane must be known in advance. Lane 7 alone is enabled, which leaves the
    # parser no choice.
    def keep(beats):
        coded = core.feed(model.parse_record([data for data, _ in beats]), words, 0)
        sequence = len(case.records)
        case.add_beats(beats)
        for kind, _, pending, run in coded.events:
            if kind == "carry":
                cells.setdefault((pending, run > 0), []).append(sequence)

    # random reads with many differences give most carries without a run
    for _ in range(8):
        position = rng.randrange(100, 7000)
        read = aligned_bases(rng, bases, position, rng.randint(40, 120), 0.3, 0.1)
        keep(model.record_beats(number, position, [(OP_M, len(read))], read))

    # The other cases are steered. Each base is picked among the sixteen codes, first one
    # that carries at the target c. Failing that, for a carry with 0xFF outstanding, one
    # that keeps the interval across the carry boundary, so that every byte leaving
    # meanwhile is 0xFF.
    def chooser(target, state):
        def choose(encoder, offset, index, ref):
            if state["done"] or offset < 8:
                return BASE_CODE[ref]
            keeping = []
            for base in rng.sample(range(16), 16):
                trial = encoder.clone()
                mark = len(trial.events)
                model.code_aligned(trial, index, ref, base)
                carries = [(pending, run > 0) for kind, _, pending, run in trial.events[mark:]
                           if kind == "carry"]
                if target in carries:
                    state["done"] = True
                    return base
                if not carries and straddles(trial):
                    keeping.append(base)
            return keeping[0] if keeping and target[1] else rng.randrange(16)
        return choose

    for target in [(pending, run) for run in (False, True) for pending in range(8)]:
        for attempt in range(50):
            if cells.get(target):
                break
            position = rng.randrange(100, 7000)
            state = {"done": False}
            read = steer(core.lanes[0].clone(), reference, position, [(OP_M, 160)],
                         chooser(target, state))
            if state["done"]:
                keep(model.record_beats(number, position, [(OP_M, len(read))], read))

    # A run of at least RUN_CARRIED 0xFF bytes released by a carry, with a few hundred
    # clip bases after it. Few attempts reach such a run, so positions are tried in turn.
    for attempt in range(400):
        position = rng.randrange(100, 7000)
        found = carried_run(core.lanes[0].clone(), bases, reference, position, 200, 820, rng,
                            RUN_CARRIED, 150)
        if found:
            keep(model.record_beats(number, position, [(OP_M, 200), (OP_S, 820)], found))
            break
    else:
        raise RuntimeError("no carry after a long run was found")

    # a long run released by an end step, followed by one more record on the lane
    position = rng.randrange(100, 7000)
    ops, read = released_at_end(core.lanes[0].clone(), reference, position, 40, 160)
    keep(model.record_beats(number, position, ops, read))
    position = rng.randrange(100, 7000)
    read = aligned_bases(rng, bases, position, 150, 0.05, 0.01)
    keep(model.record_beats(number, position, [(OP_M, 150)], read))

    # the table comes from the coding of the written case
    def report(coded):
        reached = {}
        for item in coded:
            for kind, _, pending, run in item.events:
                if kind == "carry":
                    reached.setdefault((pending, run > 0), set()).add(item.sequence)
        missing = [(pending, run) for pending in range(8) for run in (False, True)
                   if (pending, run) not in reached]
        if missing:
            raise RuntimeError(f"carry cases not reached: {missing}")
        lines = [".. list-table::", "   :header-rows: 1", "", "   * - Carry at c",
                 "     - Records, no 0xFF outstanding", "     - Records, 0xFF outstanding"]
        for pending in range(8):
            lines += [f"   * - {pending}",
                      "     - " + ", ".join(map(str, sorted(reached[(pending, False)])[:5])),
                      "     - " + ", ".join(map(str, sorted(reached[(pending, True)])[:5]))]
        return lines + [
            "", "The carry is counted at the value of c when the addition sets the carry bit. "
            "A value of 0x1FF can't occur: after a carry the interval lies below the old top, "
            "which is less than 512 above the carry boundary, so the byte under a carry is at "
            "most 0x7F.", "",
            "With all eight lanes enabled, the parser's choice of lane would change the "
            "contexts that each record meets, and with them the carries.", ""] + long_runs(coded)
    case.report = report
    return case


def cigar(ops):
    return "".join(f"{size}{'MIDNSHP=X'[code]}" for code, size in ops)


def long_runs(coded):
    """Notes on the carry case's records with long runs, checked against its coding."""
    carried = [(item, bin_number, run) for item in coded
               for kind, bin_number, _, run in item.events
               if kind == "carry" and run >= RUN_CARRIED]
    if not carried:
        raise RuntimeError(f"no carry releases a run of {RUN_CARRIED} bytes")
    item, bin_number, run = carried[0]
    ended = [other for other in coded[:-1] if other.end_release >= 32]
    if not ended:
        raise RuntimeError("no record releases a long run at its end step")
    return [
        f"Record {item.sequence} ({cigar(item.record.ops)}) keeps the coder's interval across "
        f"the carry boundary through its clip until {run} bytes of 0xFF are outstanding, and bin "
        f"{bin_number} of its {item.bins} bins carries into them, so the byte stage releases "
        f"the held byte and {run} bytes of 0x00 in the middle of the record while "
        f"{item.bins - bin_number} bins still follow. Record {ended[0].sequence} releases "
        f"{ended[0].end_release} bytes of 0xFF at its end step, over several cycles, and "
        "another record follows it on the lane. The last byte of a record always leaves on "
        "its own, because the third value of the end step is 0 or 0x80."]


def case_context():
    case = Case("context", "Repeated substitutions and indels in the same neighbourhood "
                "(GCAAAT read as GCCCAT, runs of identical mismatches, homopolymers with "
                "insertions and deletions, dinucleotide repeats), so that bins of the same "
                "context and type follow each other at distances 1 and 2.")
    case.trace = True
    rng = random.Random(108)
    bases = random_window(rng)
    index = {letter: number for number, letter in enumerate("ACGT")}
    code = {letter: BASE_CODE[number] for letter, number in index.items()}
    position = 64

    def plant(text):
        nonlocal position
        start = position
        for offset, letter in enumerate(text):
            bases[start + offset] = index[letter]
        position += len(text) + 40
        return start

    reads = []
    for _ in range(6):
        motif = "".join(rng.choice("ACGT") for _ in range(6)).join(["GCAAAT"] * 5)
        start = plant(motif)
        read = motif.replace("GCAAAT", "GCCCAT")
        reads.append((start, [(OP_M, len(read))], [code[letter] for letter in read]))
    for letter, other in (("A", "C"), ("C", "G"), ("G", "T"), ("T", "A")):
        run = letter * 40
        start = plant("GT" + run + "CA")
        read = "GT" + letter * 10 + other * 8 + letter * 22 + "CA"
        reads.append((start, [(OP_M, len(read))], [code[x] for x in read]))
        read = "GT" + letter * 20
        reads.append((start, [(OP_M, 22), (OP_I, 3), (OP_M, 22)],
                      [code[x] for x in read + letter * 3 + letter * 20 + "CA"]))
        reads.append((start, [(OP_M, 22), (OP_D, 2), (OP_M, 20)],
                      [code[x] for x in "GT" + letter * 38 + "CA"]))
        read = "GT" + (letter + other) * 20 + "CA"
        reads.append((start, [(OP_M, len(read))], [code[x] for x in read]))
    for first, second in (("A", "C"), ("G", "T"), ("A", "G")):
        repeat = (first + second) * 24
        start = plant(repeat)
        read = list(repeat)
        for offset in range(8, 40, 2):
            read[offset] = second
        reads.append((start, [(OP_M, len(read))], [code[x] for x in read]))
        reads.append((start, [(OP_M, len(repeat))], [code[x] for x in repeat]))
    number = case.load(bases)
    rng.shuffle(reads)
    for start, ops, read in reads:
        case.add(number, start, ops, read)

    def report(coded):
        counts = {1: [0, 0], 2: [0, 0]}
        for item in coded:
            trace = {entry[0]: entry for entry in item.trace}
            for bin_number, kind, context, _, _ in item.trace:
                for distance in (1, 2):
                    earlier = trace.get(bin_number - distance)
                    if earlier and earlier[1:3] == (kind, context):
                        counts[distance][0] += 1
                        counts[distance][1] += earlier[3] != earlier[4]
        return ["Bins whose context and type equal those of the bin 1 before: "
                f"{counts[1][0]} ({counts[1][1]} of them after a bin that changed the state). "
                f"At 2 before: {counts[2][0]} ({counts[2][1]} after a change). A state depends "
                "on the lane's earlier records, so the counts after a change hold for the "
                "round-robin assignment."]
    case.report = report
    return case


# Output files

END_STEP = 1 << 15


def hex_lines(values, digits):
    return "".join(f"{value:0{digits}x}\n" for value in values)


def bin_line(item):
    return (int(item.context) << 14) | (item.value << 13) | (item.kind << 10) | item.index


def coded_lines(coded):
    return [(item.lane << 148) | (int(last) << 144) | (keep << 128) | data
            for item in coded for data, keep, last in model.packet_beats(item.packet)]


def forwarded_beats(records):
    return sum(record.header_beats + (0 if record.format_error else -(-record.length // 32))
               for record in records)


def random_seed(name):
    return f"{name} random assignment"


def write_case(folder, case):
    """Writes a case's files; returns the records coded under round robin and the summary."""
    items, loads, load_errors = model.binarize_case(
        [beat for beats in case.records for beat in beats],
        [beat for beats in case.loads for beat in beats])
    coded = model.deal(items, model.round_robin(len(items), case.lane_mask), case.trace)
    folder.mkdir(parents=True, exist_ok=True)

    record_lines = [(int(last) << 144) | (0xFFFF << 128) | data
                    for beats in case.records for data, last in beats]
    load_lines = [(int(last) << 64) | data for beats in case.loads for data, last in beats]
    bin_lines = [line for item in items for line in [bin_line(x) for x in item.bins] + [END_STEP]]
    summary = [
        len(record_lines), len(load_lines), len(bin_lines), len(items),
        sum(len(item.bins) for item in items),
        sum(item.no_reference for item in items),
        sum(item.record.format_error or item.record.beat_error for item in items),
        load_errors,
        max(len(item.packet) for item in coded),
        case.lane_mask, len(loads), forwarded_beats([item.record for item in items]),
    ] + [0] * 4

    (folder / "records.hex").write_text(hex_lines(record_lines, 37))
    (folder / "reference.hex").write_text(hex_lines(load_lines, 17))
    (folder / "bins.hex").write_text(hex_lines(bin_lines, 4))
    (folder / "headers.hex").write_text(
        hex_lines([int.from_bytes(bytes(item.header), "little") for item in items], 16))
    (folder / "record_info.hex").write_text(
        hex_lines([(len(item.bins) + 1) << 16 | len(item.bins) for item in items], 8))
    (folder / "rr_expected.hex").write_text(hex_lines(coded_lines(coded), 39))
    (folder / "summary.hex").write_text(hex_lines(summary, 8))
    return coded, summary


# Round trip from the written files

def read_hex(path):
    return [int(line, 16) for line in path.read_text().split()]


def split_bins(lines):
    """Bins of each record from bins.hex lines; returns the lists and any format errors."""
    records, current, errors = [], [], []
    for number, line in enumerate(lines):
        if line >> 16 or line & 0x300:
            errors.append(f"bins.hex line {number + 1}: {line:x} sets unused bits")
        elif line >> 15:
            if line != END_STEP:
                errors.append(f"bins.hex line {number + 1}: end step {line:04x} is not 8000")
            records.append(current)
            current = []
        elif not line >> 14 & 1 and line & 0x1CFF:
            errors.append(f"bins.hex line {number + 1}: bypass bin {line:04x} has a type or index")
        else:
            current.append(model.Bin(bool(line >> 14 & 1), line >> 13 & 1, line >> 10 & 7,
                                     line & 0xFF))
    if current:
        errors.append("bins.hex ends without an end-step line")
    return records, errors


def split_lanes(lines):
    """Packets of each lane, in order, from coded beat lines; returns them and any error."""
    packets = {lane: [] for lane in range(model.LANES)}
    current = {lane: [] for lane in range(model.LANES)}
    for line in lines:
        lane = line >> 148 & 0xF
        if lane >= model.LANES:
            return packets, f"coded beat on lane {lane}"
        current[lane].append((line & ((1 << 128) - 1), line >> 128 & 0xFFFF, bool(line >> 144 & 1)))
        if line >> 144 & 1:
            packets[lane].append(model.packet_bytes(current[lane]))
            current[lane] = []
    return packets, "coded beats end inside a packet" if any(current.values()) else None


def decode_all(packets, windows, records, record_bins, label):
    """Decodes each lane's packets and compares every record with its input and its bins;
    returns the decoded records by sequence number, the error lines and the records that
    match."""
    errors, restored, matched = [], {}, 0
    for lane, lane_packets in packets.items():
        try:
            results = model.decode_lane(lane_packets, windows)
        except (ValueError, KeyError, IndexError) as error:
            errors.append(f"{label}: lane {lane} does not decode: {error}")
            continue
        for data, result in zip(lane_packets, results):
            if result["sequence"] in restored:
                errors.append(f"{label}: sequence number {result['sequence']} appears twice")
            result.update(lane=lane, bytes=len(data))
            restored[result["sequence"]] = result
    if len(restored) != len(records):
        errors.append(f"{label}: {len(restored)} packets for {len(records)} records")

    fields = ("window", "op_count", "position", "length", "format_error")
    for sequence, record in enumerate(records):
        result = restored.get(sequence & 0xFFFF)
        if result is None:
            errors.append(f"{label}: record {sequence} has no packet")
            continue
        got = tuple(result[name] for name in fields) + (result["ops"], result["bases"])
        want = tuple(getattr(record, name) for name in fields)
        want += (([], []) if record.format_error else (record.ops, record.bases))
        if got != want:
            errors.append(f"{label}: record {sequence} decodes to {got[:5]}, not {want[:5]}"
                          + (" (operations or bases differ)" if got[:5] == want[:5] else ""))
        elif result["decoded"] != record_bins[sequence]:
            errors.append(f"{label}: record {sequence} decodes to other bins than bins.hex")
        else:
            matched += 1
    return restored, errors, matched


def check_folder(folder, name):
    """Checks a written case folder: its files against each other, the coded beats of
    round robin against the bins, and a decode of every record under round robin and a
    seeded random assignment. Returns the error lines and the decode figures."""
    errors = []
    record_stream = [(line & ((1 << 128) - 1), bool(line >> 144 & 1))
                     for line in read_hex(folder / "records.hex")]
    records = [model.parse_record(beats) for beats in model.split_packets(record_stream)]
    loads = model.split_packets([(line & ((1 << 64) - 1), bool(line >> 64 & 1))
                                 for line in read_hex(folder / "reference.hex")])
    windows = model.load_windows(loads)
    bin_lines = read_hex(folder / "bins.hex")
    record_bins, bin_errors = split_bins(bin_lines)
    errors += bin_errors
    headers = [list(line.to_bytes(8, "little")) for line in read_hex(folder / "headers.hex")]
    info = read_hex(folder / "record_info.hex")
    expected = read_hex(folder / "rr_expected.hex")
    summary = read_hex(folder / "summary.hex")
    if len(summary) != 16:
        return errors + [f"summary.hex has {len(summary)} lines, not 16"], {}
    if not 0 < summary[9] <= 0xFF:
        return errors + [f"summary word 9 is {summary[9]:x}, not a lane mask"], {}
    lane_mask = summary[9]

    counts = (len(record_bins), len(headers), len(info))
    if counts != (len(records),) * 3:
        return errors + [f"{len(records)} records, but {counts[0]} in bins.hex, {counts[1]} in "
                         f"headers.hex and {counts[2]} in record_info.hex"], {}
    for sequence, (bins, header, line) in enumerate(zip(record_bins, headers, info)):
        if line != (len(bins) + 1) << 16 | len(bins):
            errors.append(f"record {sequence}: record_info {line:08x}, bins.hex has {len(bins)} "
                          "bins")
        if header[0] | header[1] << 8 != sequence & 0xFFFF:
            errors.append(f"record {sequence}: header has sequence number "
                          f"{header[0] | header[1] << 8}")
        if records[sequence].format_error and bins:
            errors.append(f"record {sequence}: format error with bins")

    # coding the files' bins must give the written beats
    items = [model.Binarized(sequence, record, bool(header[3] & 1), header, bins)
             for sequence, (record, header, bins) in enumerate(zip(records, headers, record_bins))]
    round_robin = model.round_robin(len(items), lane_mask)
    written = coded_lines(model.deal(items, round_robin))
    if written != expected:
        wrong = sum(a != b for a, b in zip(written, expected)) + abs(len(written) - len(expected))
        errors.append(f"rr_expected.hex: {wrong} of {len(expected)} beats differ from the "
                      "coding of bins.hex and headers.hex under round robin")

    # decode under both assignments
    packets, error = split_lanes(expected)
    if error:
        errors.append(f"rr_expected.hex: {error}")
    restored, decode_errors, matched = decode_all(packets, windows, records, record_bins,
                                                  "round robin")
    errors += decode_errors
    if any(result["lane"] != round_robin[sequence] for sequence, result in restored.items()):
        errors.append("rr_expected.hex: a record is on another lane than round robin gives")

    assignment = model.random_assignment(len(items), lane_mask, random_seed(name))
    model.check_assignment(assignment, len(items), lane_mask)
    packets, _ = split_lanes(coded_lines(model.deal(items, assignment)))
    shuffled, decode_errors, matched_random = decode_all(packets, windows, records, record_bins,
                                                         "random")
    errors += decode_errors

    checks = {0: len(record_stream), 1: sum(len(beats) for beats in loads), 2: len(bin_lines),
              3: len(records), 4: sum(len(bins) for bins in record_bins),
              5: sum(result["no_reference"] for result in restored.values()),
              6: sum(record.format_error or record.beat_error for record in records),
              7: sum(len(beats) != model.BANK_WORDS for beats in loads),
              8: max((result["bytes"] for result in restored.values()), default=0),
              10: len(loads), 11: forwarded_beats(records), 12: 0, 13: 0, 14: 0, 15: 0}
    for word, value in checks.items():
        if summary[word] != value:
            errors.append(f"summary word {word} is {summary[word]}, files give {value}")
    return errors, dict(round_robin=matched, random=matched_random,
                        random_largest=max((result["bytes"] for result in shuffled.values()),
                                           default=0))


# README

def readme(results):
    lines = [
        "Test cases",
        "==========",
        "",
        "Every folder here is generated by ``model/gen_cases.py`` from the reference model",
        "and must not be edited by hand. ``python3 model/gen_cases.py`` rewrites them all,",
        "and ``python3 model/gen_cases.py --check`` fails when they differ from what the",
        "generator writes.",
        "",
        "Each folder is one testbench run from a core reset. A case with a reset in the",
        "middle has the folders ``phase0`` and ``phase1``, each a complete case that starts",
        "from a fresh core, so sequence numbers and window numbers restart at 0 in each.",
        "The files hold one hexadecimal word a line for ``$readmemh``.",
        "",
        "Which lane codes a record depends on timing, but the record's bins don't. A case",
        "therefore gives every record's bins and raw coded header, and the testbench codes",
        "them on the lane that ``cod_tid`` names, with that lane's contexts, to get the",
        "bytes it expects. ``rr_expected.hex`` holds the coded beats for one assignment,",
        "round robin over the enabled lanes from the lowest (with n lanes enabled, record i",
        "goes to enabled lane i mod n), so the testbench can check its own coder against it",
        "before the run starts.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - File",
        "     - Digits",
        "     - Line",
        "   * - ``records.hex``",
        "     - 37",
        "     - one record beat: {3'b000, tlast, tkeep[15:0], tdata[127:0]}",
        "   * - ``reference.hex``",
        "     - 17",
        "     - one reference beat: {3'b000, tlast, tdata[63:0]}",
        "   * - ``bins.hex``",
        "     - 4",
        "     - one bin or end step: {end, context, value, type[2:0], 2'b00, index[7:0]}",
        "   * - ``headers.hex``",
        "     - 16",
        "     - one record's 8-byte raw coded header, byte 0 in bits 7:0",
        "   * - ``record_info.hex``",
        "     - 8",
        "     - per record: {bins_with_end[15:0], bins[15:0]}",
        "   * - ``rr_expected.hex``",
        "     - 39",
        "     - one coded beat under round robin: {4'h0, lane[3:0], 3'b000, tlast, "
        "tkeep[15:0], tdata[127:0]}",
        "   * - ``summary.hex``",
        "     - 8",
        "     - 16 words, listed below",
        "",
        "``bins.hex`` holds the records in input order, each as its bins followed by one",
        "end-step line, so a record has bins + 1 lines, which is ``bins_with_end`` in",
        "``record_info.hex``. The end-step line is ``8000``: bit 15 is set on it alone and",
        "its other bits are 0. On a bin line, bit 14 is 1 for a context bin and 0 for a",
        "bypass bin, bit 13 is the bin's value, bits 12:10 its type (MATCH 0, SUB_HIGH 1,",
        "SUB_LOW 2, KIND 3, LENGTH 4, BASE_HIGH 5, BASE_LOW 6, ESCAPE 7) and bits 7:0 its",
        "context index. A bypass bin has type and index 0. For example, ``6c4b`` is a",
        "context bin of type KIND with value 1 and index 0x4B, and ``2000`` a bypass bin",
        "of value 1. A format error has only its end-step line.",
        "",
        "A line of ``headers.hex`` holds the header bytes of *Evaporite-ARE",
        "specification*, section \"Coded records\": the sequence number (low byte in bits",
        "7:0), the window, the flags with op_count, the position and the length.",
        "``rr_expected.hex`` is grouped by record in input order, so the beats of one lane",
        "follow that lane's order.",
        "",
        "The summary words are: 0 record beats, 1 reference beats, 2 lines in",
        "``bins.hex`` (bins and end steps), 3 records, 4 bins of all records without the",
        "end steps, 5 expected NO_REFERENCE, 6 expected FORMAT_ERRORS, 7 expected",
        "LOAD_ERRORS, 8 largest coded record in bytes (header included) under round robin,",
        "9 lane enable mask, 10 windows loaded, 11 header and base beats forwarded to the",
        "lanes (informative) and 12 to 15 zero. Under another assignment the largest",
        "record can differ by a few bytes, since its lane's contexts differ.",
        "",
        "The generator checks every folder it writes. It codes ``bins.hex`` and",
        "``headers.hex`` under round robin and compares the beats with ``rr_expected.hex``.",
        "It decodes every packet of ``rr_expected.hex``, and every packet of a seeded random",
        "assignment (the first record on the lowest enabled lane, the others on any enabled",
        "lane), back to its record and to its lines in ``bins.hex``. It compares the summary",
        "with the files. Any difference fails the run.",
        "",
        "Cases",
        "-----",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Case",
        "     - Records",
        "     - Bins",
        "     - Record beats",
        "     - Lane mask",
        "     - Coded beats (round robin)",
        "     - Largest record (bytes, round robin)",
    ]
    for name, (case, summary, coded_beats) in results.items():
        lines += [f"   * - {name}", f"     - {summary[3]}", f"     - {summary[4]}",
                  f"     - {summary[0]}", f"     - 0x{summary[9]:02X}", f"     - {coded_beats}",
                  f"     - {summary[8]}"]
    for name, (case, summary, _) in results.items():
        title = f"``{name}``"
        lines += ["", title, "~" * len(title), "", case.summary]
        if case.notes:
            lines += [""] + case.notes
    return "\n".join(lines) + "\n"


# Main

def build_cases():
    return [
        ("workload", case_workload),
        ("latency_offsets", case_latency_offsets),
        ("latency_flush", case_latency_flush),
        ("reset_core", case_reset_core),
        ("reset_ring", lambda: simple_workload(
            "reset_ring", "Realistic reads over two windows, sent while the ring is reset.",
            109, 2, 50)),
        ("windows", case_windows),
        ("alphabet", case_alphabet),
        ("carry", case_carry),
        ("backpressure", lambda: simple_workload(
            "backpressure", "Realistic reads over three windows; the bench stalls the output.",
            110, 3, 40)),
        ("ring", lambda: simple_workload(
            "ring", "Realistic reads over two windows; the bench runs ring traffic meanwhile.",
            111, 2, 20)),
        ("context", case_context),
        ("lanes", lambda: simple_workload(
            "lanes", "Realistic reads over two windows with lane enable mask 0xA5 (lanes 0, 2, 5 "
            "and 7).", 112, 2, 30, 0xA5)),
    ]


def generate(target):
    results, figures, failures = {}, {}, []
    for name, builder in build_cases():
        built = builder()
        phases = built if isinstance(built, list) else [built]
        for phase in phases:
            folder = target / phase.name
            coded, summary = write_case(folder, phase)
            if phase.report:
                phase.notes += phase.report(coded)
            errors, figures[phase.name] = check_folder(folder, phase.name)
            failures += [f"{phase.name}: {error}" for error in errors]
            results[phase.name] = (phase, summary, len(coded_lines(coded)))
    (target / "README.rst").write_text(readme(results))
    return results, figures, failures


def window_number_check():
    """The model's window rules on a window number that comes round again after 256 loads.

    Loads run as soon as a bank is free, so windows 0 and 1 are both ready when the records
    for windows 0, 128, 255 and 0 come, and one-beat loads follow up to the 257th. The first
    bank of window 0 must not serve the last record, which waits for the 257th load
    (numbered 0 again).
    """
    loads = [model.window_beats([0] * model.WINDOW_BASES, 1) for _ in range(257)]
    loads[256] = model.window_beats([1] * model.WINDOW_BASES, 1)
    failures = []
    for order in ((0, 1), (1, 0)):
        tracker = model.WindowTracker(loads, eager=True, bank_order=order)
        for window in (0, 128, 255, 0):
            bank = tracker.decide(window)
            tracker.load_free()
        words = None if bank is None else tracker.banks[bank].words
        if tracker.next_load != 257 or words is None or words[0] != loads[256][0]:
            failures.append(f"window numbers: with bank order {order}, the last record for window 0 "
                            "is not coded against the 257th load")
    return failures


def compare_trees(left, right):
    differences = []
    names = {path.relative_to(left) for path in left.rglob("*") if path.is_file()}
    names |= {path.relative_to(right) for path in right.rglob("*") if path.is_file()}
    for name in sorted(names):
        a, b = left / name, right / name
        if not a.is_file() or not b.is_file() or not filecmp.cmp(a, b, shallow=False):
            differences.append(str(name))
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a temporary folder and compare with tests/cases")
    options = parser.parse_args()

    if options.check:
        with tempfile.TemporaryDirectory() as scratch:
            results, figures, failures = generate(pathlib.Path(scratch))
            differences = compare_trees(pathlib.Path(scratch), CASES)
        for name in differences:
            print(f"differs from the generator: tests/cases/{name}")
        failures += [f"{len(differences)} files differ"] if differences else []
    else:
        if CASES.exists():
            shutil.rmtree(CASES)
        CASES.mkdir(parents=True)
        results, figures, failures = generate(CASES)
    failures += window_number_check()

    for name, (case, summary, coded_beats) in results.items():
        decoded = figures.get(name, {})
        print(f"{name:18} {summary[3]:4} records {summary[4]:6} bins {summary[2]:6} bin lines "
              f"{summary[0]:5} beats in {coded_beats:5} beats out, largest {summary[8]} bytes; "
              f"decoded {decoded.get('round_robin', 0)} round robin, "
              f"{decoded.get('random', 0)} random (largest {decoded.get('random_largest', 0)})")
    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
