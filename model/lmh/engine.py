"""Bit-exact model of one engine step, from the streams to the result beats.

A lane forms every row's block sums exactly, scales and rounds each block
once, accumulates the blocks in FP32, and feeds each finite logit to its
online log-sum-exp and its best-eight list per head. The lanes then fold
their lists and partial sums into a 40-word frame from lane 0 to lane 7,
and the result unit turns the last frame into 36 result beats.
"""

from collections import namedtuple

import numpy

from . import fp

LANES = 8
HEADS = 4
LIST_SIZE = 8
BLOCK = 32
LANE_ROWS = 1024
ENGINE_ROWS = 8192
FRAME_WORDS = 40
RESULT_BEATS = 36

Entry = namedtuple("Entry", "row logit")

# E4M3 lookup in units of 2^-9, NaN flagged
_UNITS = numpy.array([fp.e4m3_units(byte) or 0 for byte in range(256)], dtype=numpy.int64)
_NAN = numpy.array([fp.e4m3_units(byte) is None for byte in range(256)], dtype=bool)


# Ranking

def rank_key(entry):
    return (-fp.order_value(entry.logit), entry.row)


def ranks_before(a, b):
    """True when entry a ranks before entry b (None is an invalid entry)."""
    if a is None:
        return False
    if b is None:
        return True
    return rank_key(a) < rank_key(b)


def best_entries(entries, count=LIST_SIZE):
    valid = [entry for entry in entries if entry is not None]
    return sorted(valid, key=rank_key)[:count]


def entry_word(entry):
    if entry is None:
        return 0
    return (1 << 45) | (entry.row << 32) | entry.logit


def word_entry(word):
    if not word >> 45 & 1:
        return None
    return Entry((word >> 32) & 0x1FFF, word & 0xFFFFFFFF)


# Online log-sum-exp

class LogSumExp:
    def __init__(self, m=fp.NEG_INF, s=fp.POS_ZERO, empty=True):
        self.m = m
        self.s = s
        self.empty = empty

    def update(self, x):
        if self.empty:
            self.m = x
            self.s = fp.ONE
            self.empty = False
        elif fp.greater(x, self.m):
            e = fp.exp_unit(fp.sub(self.m, x))
            self.s = fp.fma(self.s, e, fp.ONE)
            self.m = x
        else:
            e = fp.exp_unit(fp.sub(x, self.m))
            self.s = fp.fma(fp.ONE, e, self.s)

    def words(self):
        if self.empty:
            return fp.NEG_INF, fp.POS_ZERO
        return self.m, self.s


# Row arithmetic

def block_sums(weights, hidden):
    """Exact block sums S[row][head][block] in units of 2^-18, None for NaN.

    weights holds rows lists of H bytes, hidden four lists of H bytes.
    """
    weight_array = numpy.array(weights, dtype=numpy.int64)
    hidden_array = numpy.array(hidden, dtype=numpy.int64)
    rows, size = weight_array.shape
    blocks = size // BLOCK
    weight_units = _UNITS[weight_array].reshape(rows, blocks, BLOCK)
    hidden_units = _UNITS[hidden_array].reshape(HEADS, blocks, BLOCK)
    sums = numpy.einsum("rjt,hjt->rhj", weight_units, hidden_units)
    weight_nan = _NAN[weight_array].reshape(rows, blocks, BLOCK).any(axis=2)
    hidden_nan = _NAN[hidden_array].reshape(HEADS, blocks, BLOCK).any(axis=2)

    result = []
    for row in range(rows):
        per_head = []
        for head in range(HEADS):
            per_head.append([
                None if weight_nan[row, block] or hidden_nan[head, block] else int(sums[row, head, block])
                for block in range(blocks)])
        result.append(per_head)
    return result


def block_sum_reference(weight_block, hidden_block):
    """The same sum one product at a time, for cross-checks."""
    total = 0
    for w, h in zip(weight_block, hidden_block):
        product = fp.e4m3_product(w, h)
        if product is None:
            return None
        total += product
    return total


def row_logit(sums, scales):
    """FP32 logit of one row and head and whether it is finite."""
    acc = fp.POS_ZERO
    finite = True
    for block_sum, scale in zip(sums, scales):
        bits, block_finite = fp.block_result(block_sum, scale)
        if not block_finite:
            finite = False
        if finite:
            acc = fp.add(acc, bits)
            finite = fp.is_finite(acc)
    return acc, finite


# Lane

class LaneResult:
    def __init__(self, index):
        self.index = index
        self.logits = []
        self.lists = [[] for _ in range(HEADS)]
        self.lse = [LogSumExp() for _ in range(HEADS)]
        self.insertions = [0] * HEADS
        self.nonfinite = False

    def offer(self, head, entry):
        current = self.lists[head]
        if len(current) == LIST_SIZE and not ranks_before(entry, current[-1]):
            return
        self.insertions[head] += 1
        self.lists[head] = best_entries(current + [entry])


def run_lane(index, hidden, weights, scales):
    """Compute lane index over its rows.

    hidden: four lists of H bytes. weights: rows lists of H bytes.
    scales: rows lists of H/32 scale bytes.
    """
    lane = LaneResult(index)
    sums = block_sums(weights, hidden)
    for row, row_sums in enumerate(sums):
        row_logits = []
        for head in range(HEADS):
            logit, finite = row_logit(row_sums[head], scales[row])
            row_logits.append((logit, finite))
            if not finite:
                lane.nonfinite = True
                continue
            lane.lse[head].update(logit)
            lane.offer(head, Entry(index * LANE_ROWS + row, logit))
        lane.logits.append(row_logits)
    return lane


# Merge

def empty_frame():
    frame = []
    for _ in range(HEADS):
        frame += [fp.NEG_INF] + [0] * LIST_SIZE + [fp.POS_ZERO]
    return frame


def merge_partials(incoming, own):
    """Fold (m, s) pairs, each (NEG_INF, +0) when empty."""
    m_in, s_in = incoming
    m_own, s_own = own
    in_empty = m_in == fp.NEG_INF
    own_empty = m_own == fp.NEG_INF
    if in_empty and own_empty:
        return fp.NEG_INF, fp.POS_ZERO
    if in_empty:
        return m_own, s_own
    if own_empty:
        return m_in, s_in
    if fp.greater(m_in, m_own):
        e = fp.exp_unit(fp.sub(m_own, m_in))
        return m_in, fp.fma(s_own, e, s_in)
    e = fp.exp_unit(fp.sub(m_in, m_own))
    return m_own, fp.fma(s_in, e, s_own)


def merge_frame(frame, lane):
    """The frame that lane sends east when frame comes in from the west."""
    if len(frame) != FRAME_WORDS:
        raise ValueError("a frame has 40 words")
    out = []
    for head in range(HEADS):
        words = frame[10 * head:10 * head + 10]
        m, s = merge_partials((words[0], words[9]), lane.lse[head].words())
        incoming = [word_entry(word) for word in words[1:9]]
        merged = best_entries(incoming + lane.lists[head])
        merged += [None] * (LIST_SIZE - len(merged))
        out += [m] + [entry_word(entry) for entry in merged] + [s]
    return out


# Result unit

def result_beats(frame, engine):
    beats = []
    for head in range(HEADS):
        words = frame[10 * head:10 * head + 10]
        m = words[0]
        s = words[9]
        if m == fp.NEG_INF:
            lse = fp.NEG_INF
        else:
            lse = fp.add(m, fp.ln_unit(s))

        for rank in range(LIST_SIZE):
            entry = word_entry(words[1 + rank])
            beat = rank << 49 | head << 52
            if entry is not None:
                token = engine * ENGINE_ROWS + entry.row
                beat |= fp.sub(entry.logit, lse) | token << 32 | 1 << 55
            beats.append(beat)

        beats.append(lse | head << 52 | 1 << 54 | 1 << 55)
    return beats


# Whole step

class StepResult:
    def __init__(self, lanes, frames, beats):
        self.lanes = lanes
        self.frames = frames
        self.beats = beats


def run_step(hidden, lane_weights, lane_scales, engine):
    """Run all eight lanes and the merge.

    frames[L] is the frame that lane L sends east; frames[7] reaches the
    result unit.
    """
    lanes = [run_lane(index, hidden, lane_weights[index], lane_scales[index]) for index in range(LANES)]
    frames = []
    frame = empty_frame()
    for lane in lanes:
        frame = merge_frame(frame, lane)
        frames.append(frame)
    return StepResult(lanes, frames, result_beats(frame, engine))


# Streams

def hidden_beats(hidden):
    """hs_tdata beats: head 0 elements 0..H-1, then heads 1 to 3."""
    beats = []
    for head in range(HEADS):
        values = hidden[head]
        for start in range(0, len(values), 32):
            beats.append(_pack_bytes(values[start:start + 32]))
    return beats


def chain_words(hidden):
    """(head, address, data) chain words in the loader's order."""
    words = []
    for head in range(HEADS):
        values = hidden[head]
        for beat in range(len(values) // 32):
            data = _pack_bytes(values[32 * beat:32 * beat + 32])
            words.append((head, 2 * beat, data & ((1 << 128) - 1)))
            words.append((head, 2 * beat + 1, data >> 128))
    return words


def weight_beats(lane_weights, lane_scales):
    """(w_scale, w_data) beats of a step in stream order."""
    rows = len(lane_weights[0])
    size = len(lane_weights[0][0])
    beats = []
    for row in range(rows):
        for q in range(size // 8):
            data = 0
            for lane in range(LANES):
                data |= _pack_bytes(lane_weights[lane][row][8 * q:8 * q + 8]) << (64 * lane)
            pair = q % 4
            block = q // 4
            scale = lane_scales[2 * pair][row][block] | lane_scales[2 * pair + 1][row][block] << 8
            beats.append((scale, data))
    return beats


def unpack_weight_beats(beats, size, rows):
    """Lane weights and scales from (w_scale, w_data) beats."""
    per_row = size // 8
    if len(beats) != rows * per_row:
        raise ValueError("expected %d weight beats, got %d" % (rows * per_row, len(beats)))
    lane_weights = [[[0] * size for _ in range(rows)] for _ in range(LANES)]
    lane_scales = [[[0] * (size // BLOCK) for _ in range(rows)] for _ in range(LANES)]
    for number, (scale, data) in enumerate(beats):
        row, q = divmod(number, per_row)
        for lane in range(LANES):
            slice_bits = data >> (64 * lane)
            for element in range(8):
                lane_weights[lane][row][8 * q + element] = (slice_bits >> (8 * element)) & 0xFF
        pair = number % 4
        lane_scales[2 * pair][row][q // 4] = scale & 0xFF
        lane_scales[2 * pair + 1][row][q // 4] = (scale >> 8) & 0xFF
    return lane_weights, lane_scales


def xorshift32(state):
    state ^= (state << 13) & 0xFFFFFFFF
    state ^= state >> 17
    state ^= (state << 5) & 0xFFFFFFFF
    return state


def generator_beats(seed, count):
    """Weight beats of the generator mode."""
    state = seed & 0xFFFFFFFF
    beats = []
    for _ in range(count):
        data = 0
        for word in range(16):
            state = xorshift32(state)
            data |= (state & 0xBFBFBFBF) << (32 * word)
        state = xorshift32(state)
        beats.append(((state & 0x0F0F) + 0x7878, data))
    return beats


def _pack_bytes(values):
    word = 0
    for position, value in enumerate(values):
        word |= (value & 0xFF) << (8 * position)
    return word
