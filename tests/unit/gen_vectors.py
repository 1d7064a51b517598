"""Vectors for the arithmetic unit testbenches, computed by the reference model.

Usage: gen_vectors.py OUT_DIR [UNIT ...]. Each UNIT.hex holds one 32-bit word a
line in hex, laid out as the comment above each unit's function says.
"""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

from lmh import engine, fp  # noqa: E402


def normal(rng, low, high, sign=None):
    if sign is None:
        sign = rng.randrange(2)
    exponent = rng.randrange(low, high + 1)
    return sign << 31 | exponent << 23 | rng.randrange(1 << 23)


def near(rng, bits, spread):
    """A pattern within spread units in the last place of bits, same sign."""
    magnitude = (bits & 0x7FFFFFFF) + rng.randrange(-spread, spread + 1)
    magnitude = min(max(magnitude, 0x00800000), 0x7F7FFFFF)
    return (bits & 0x80000000) | magnitude


# Adder: vector count, then per vector a, b, subtract, expected

def add_vectors(rng):
    pairs = []
    for _ in range(6000):
        a = normal(rng, 1, 254)
        b = normal(rng, 1, 254)
        pairs.append((a, b))
    for _ in range(6000):
        a = normal(rng, 100, 154)
        b = normal(rng, (a >> 23 & 0xFF) - 30, (a >> 23 & 0xFF) + 30)
        pairs.append((a, b))
    for _ in range(4000):
        a = normal(rng, 2, 253)
        b = near(rng, a, 1 << rng.randrange(24)) ^ (rng.randrange(2) << 31)
        pairs.append((a, b))
    for _ in range(2000):
        a = normal(rng, 1, 8)
        b = normal(rng, 1, 8)
        pairs.append((a, b))
    for _ in range(2000):
        a = normal(rng, 246, 254)
        b = normal(rng, 240, 254)
        pairs.append((a, b))
    for _ in range(1000):
        a = normal(rng, 1, 254)
        pairs.append((a, 0))
        pairs.append((0, a))
    pairs.append((0, 0))
    pairs.append((fp.ONE, fp.ONE))
    pairs.append((0x7F7FFFFF, 0x7F7FFFFF))
    pairs.append((0x00800000, 0x80800001))
    pairs.append((0x3F800000, 0x33800000))
    pairs.append((0x3F800000, 0x33800001))
    pairs.append((0x3F800001, 0x33800000))
    pairs.append((0x3F800000, 0xB3000000))

    vectors = []
    for a, b in pairs:
        for subtract in (0, 1):
            expected = fp.sub(a, b) if subtract else fp.add(a, b)
            vectors.append((a, b, subtract, expected))
    return vectors


# exp unit: vector count, then per vector d, expected

def exp_vectors(rng):
    arguments = [fp.POS_ZERO, fp.NEG_INF, 0xC3000000, 0xC2FFFFFF, 0xC2B40000, 0xBF800000, 0x80800000]
    arguments += [normal(rng, 90, 133, sign=1) for _ in range(20000)]
    arguments += [normal(rng, 1, 254, sign=1) for _ in range(3000)]
    arguments += [fp.from_float(-k / 64) for k in range(1, 64 * 90)]
    arguments += [fp.from_float(-k / 1048576) for k in range(1, 2000)]
    return [(d, fp.exp_unit(d)) for d in arguments]


# Fused multiply-add: vector count, then per vector a, b, c, expected
# (all operands non-negative)

def fma_vectors(rng):
    triples = []
    for _ in range(8000):
        a = normal(rng, 1, 254, sign=0)
        b = normal(rng, 1, 254, sign=0)
        c = normal(rng, 1, 254, sign=0)
        triples.append((a, b, c))
    for _ in range(20000):
        a = normal(rng, 100, 154, sign=0)
        b = normal(rng, 100, 154, sign=0)
        exponent = (a >> 23 & 0xFF) + (b >> 23 & 0xFF) - 127
        c = normal(rng, max(exponent - 60, 1), min(exponent + 60, 254), sign=0)
        triples.append((a, b, c))
    for _ in range(8000):
        a = normal(rng, 127, 140, sign=0)
        b = normal(rng, 60, 127, sign=0) if rng.randrange(8) else fp.ONE
        c = normal(rng, 127, 140, sign=0) if rng.randrange(8) else fp.ONE
        if rng.randrange(2):
            a, c = c, a
        triples.append((a, b, c))
    for _ in range(2000):
        a = normal(rng, 1, 254, sign=0)
        b = normal(rng, 1, 254, sign=0)
        c = normal(rng, 1, 254, sign=0)
        choice = rng.randrange(4)
        if choice == 0:
            a = 0
        elif choice == 1:
            b = 0
        elif choice == 2:
            c = 0
        else:
            a = 0
            c = 0
        triples.append((a, b, c))
    triples.append((0, 0, 0))
    triples.append((fp.ONE, fp.ONE, fp.ONE))
    triples.append((0x7F7FFFFF, 0x3F800000, 0x7F7FFFFF))
    triples.append((0x3F800001, 0x3F800001, 0))
    triples.append((0x3F800000, 0x33800000, 0x3F800000))
    return [(a, b, c, fp.fma(a, b, c)) for a, b, c in triples]


# ln unit: vector count, then per vector s, expected

def ln_vectors(rng):
    arguments = [fp.ONE, 0x00800000, 0x7F7FFFFF, 0x3F7FFFFF, 0x3F800001, 0x40000000, 0x3F000000]
    arguments += [normal(rng, 1, 254, sign=0) for _ in range(20000)]
    arguments += [normal(rng, 120, 140, sign=0) for _ in range(10000)]
    arguments += [fp.from_float(1 + k / 4096) for k in range(4096)]
    return [(s, fp.ln_unit(s)) for s in arguments]


# Block close: vector count, then per vector the sum and carry words (bits
# 31:0, then 41:32 of each), the scale with the NaN flag in bit 8, and the
# expected FP32 pattern and finite flag. The exact sum is split into a random
# carry-save pair.

def close_vectors(rng):
    cases = []
    for _ in range(6000):
        total = rng.randrange(1 << 41) >> rng.randrange(42)
        cases.append((total, rng.randrange(256)))
    for _ in range(3000):
        # Ties: an odd 25-bit value rounds halfway at 24 bits
        total = ((1 << 24) | rng.randrange(1 << 24) | 1) << rng.randrange(17)
        cases.append((total, rng.randrange(100, 160)))
    for _ in range(2000):
        total = rng.randrange(1 << 41) >> rng.randrange(42)
        cases.append((total, rng.choice([0, 1, 2, 3, 100, 200, 228, 229, 230, 231, 232, 254, 255])))
    cases += [(0, 127), ((1 << 41) - 1, 127), ((1 << 41) - 1, 231), (1, 0), (1 << 17, 110), ((1 << 24) - 1, 120)]
    vectors = []
    for total, scale in cases:
        if rng.randrange(2):
            total = -total
        nan = rng.randrange(20) == 0
        bits, finite = fp.block_result(None if nan else total, scale)
        carry = rng.randrange(1 << 42)
        word = (total - carry) % (1 << 42)
        vectors.append((word & 0xFFFFFFFF, word >> 32, carry & 0xFFFFFFFF, carry >> 32,
                        scale | nan << 8, bits if finite else 0, int(finite)))
    return vectors


# Log-sum-exp: per step the rows and the merge of one incoming frame.
# Words: step count; per step: rows, then per row the finite mask and four
# logits, then per head m_in, s_in, m_out, s_out.

def logit(rng, spread):
    if rng.randrange(50) == 0:
        return normal(rng, 1, 254)
    return fp.from_float(rng.uniform(-spread, spread))


def lse_vectors(rng):
    words = []
    steps = 200
    words.append(steps)
    for step in range(steps):
        rows = rng.choice([1, 2, 3, 5, 8, 20, 40])
        spread = rng.choice([0.5, 4.0, 30.0, 120.0])
        heads = [engine.LogSumExp() for _ in range(4)]
        words.append(rows)
        for _ in range(rows):
            mask = rng.randrange(16) if rng.randrange(4) == 0 else 15
            values = [logit(rng, spread) for _ in range(4)]
            if rng.randrange(5) == 0:
                values[rng.randrange(4)] = values[rng.randrange(4)]
            words.append(mask)
            words.extend(values)
            for head in range(4):
                if mask >> head & 1:
                    heads[head].update(values[head])
        for head in range(4):
            upstream = engine.LogSumExp()
            for _ in range(rng.choice([0, 0, 1, 3, 30])):
                upstream.update(logit(rng, spread))
            incoming = upstream.words()
            own = heads[head].words()
            outgoing = engine.merge_partials(incoming, own)
            words.extend([incoming[0], incoming[1], outgoing[0], outgoing[1]])
    return [words]


# Dot-product array: per case the size, the stream's gaps, the hidden states,
# the weight slices with their scales, and each row's expected logits.
# Words: case count; per case: H, rows, gap (0: a slice every cycle it may,
# 1: random gaps), 4 x H/4 hidden words (element 4k at bits 7:0 of word k),
# per slice its low and high word and the block's scale (given on every
# slice of the block; the testbench shows it only with the last one), then
# per row the finite mask and four logits (0 where not finite).

def e4m3_byte(rng, nan_rate, wide):
    if nan_rate and rng.random() < nan_rate:
        return rng.choice([0x7F, 0xFF])
    if wide:
        byte = rng.randrange(256)
        return byte if byte & 0x7F != 0x7F else 0x00
    return rng.randrange(256) & 0xBF


def dot_case(rng, size, rows, gap, nan_rate=0.0, wide=False, scales=None, cancel=False):
    hidden = [[e4m3_byte(rng, nan_rate / 4, wide) for _ in range(size)] for _ in range(4)]
    weights = []
    for _ in range(rows):
        if cancel and rng.randrange(2):
            # Elements that cancel in pairs against hidden state 0
            row = []
            for k in range(0, size, 2):
                w = e4m3_byte(rng, 0, wide)
                row += [w, w]
                hidden[0][k + 1] = hidden[0][k] ^ 0x80
            weights.append(row)
        else:
            weights.append([e4m3_byte(rng, nan_rate, wide) for _ in range(size)])
    blocks = size // 32
    if scales is None:
        scales = lambda: rng.randrange(117, 138)
    row_scales = [[scales() for _ in range(blocks)] for _ in range(rows)]

    sums = engine.block_sums(weights, hidden)
    words = [size, rows, gap]
    for head in range(4):
        for k in range(0, size, 4):
            words.append(hidden[head][k] | hidden[head][k + 1] << 8 | hidden[head][k + 2] << 16 | hidden[head][k + 3] << 24)
    for row in range(rows):
        for q in range(size // 8):
            data = weights[row][8 * q:8 * q + 8]
            low = data[0] | data[1] << 8 | data[2] << 16 | data[3] << 24
            high = data[4] | data[5] << 8 | data[6] << 16 | data[7] << 24
            words += [low, high, row_scales[row][q // 4]]
    for row in range(rows):
        mask = 0
        logits = []
        for head in range(4):
            logit, finite = engine.row_logit(sums[row][head], row_scales[row])
            mask |= finite << head
            logits.append(logit if finite else 0)
        words.append(mask)
        words += logits
    return words


def dot_vectors(rng):
    cases = [
        dot_case(rng, 256, 12, 0),
        dot_case(rng, 256, 8, 1),
        dot_case(rng, 512, 6, 0, wide=True),
        dot_case(rng, 256, 10, 0, nan_rate=0.002),
        dot_case(rng, 256, 10, 0, wide=True, scales=lambda: rng.choice([0, 1, 2, 100, 127, 200, 210, 214, 218] * 8 + [255])),
        dot_case(rng, 256, 8, 0, wide=True, scales=lambda: rng.choice([180, 236, 237, 238, 239])),
        dot_case(rng, 256, 8, 0, scales=lambda: rng.choice([0, 4, 8, 12, 16])),
        dot_case(rng, 288, 8, 0, cancel=True),
        dot_case(rng, 4096, 2, 0, wide=True),
        dot_case(rng, 1024, 3, 1, scales=lambda: rng.randrange(0, 255)),
    ]
    words = [len(cases)]
    for case in cases:
        words += case
    return [words]


UNITS = {
    "add": add_vectors,
    "exp": exp_vectors,
    "fma": fma_vectors,
    "ln": ln_vectors,
    "close": close_vectors,
    "lse": lse_vectors,
    "dot": dot_vectors,
}


def write(path, vectors, counted=True):
    with open(path, "w") as out:
        if counted:
            out.write("%08x\n" % len(vectors))
        for vector in vectors:
            for word in vector:
                out.write("%08x\n" % word)


def main(argv):
    if len(argv) < 2:
        sys.exit("usage: gen_vectors.py OUT_DIR [UNIT ...]")
    out_dir = argv[1]
    names = argv[2:] or sorted(UNITS)
    os.makedirs(out_dir, exist_ok=True)
    for name in names:
        if name not in UNITS:
            sys.exit("unknown unit: %s" % name)
        rng = random.Random(name)
        vectors = UNITS[name](rng)
        counted = name not in ("lse", "dot")
        write(os.path.join(out_dir, name + ".hex"), vectors, counted)
        if counted:
            print("%s: %d vectors" % (name, len(vectors)))
        else:
            print("%s: %d words" % (name, len(vectors[0])))


if __name__ == "__main__":
    main(sys.argv)
