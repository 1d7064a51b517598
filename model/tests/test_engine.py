"""Tests of a lane, the merge, the result unit and the streams."""

import math
import random
import unittest

from lmh import engine, fp

HEADS = engine.HEADS


def calm_byte(rng, low, high):
    if rng.randrange(32) == 0:
        return rng.randrange(2) << 7 | rng.randrange(8)
    return rng.randrange(2) << 7 | rng.randrange(low, high + 1) << 3 | rng.randrange(8)


def random_step_data(rng, size, rows):
    hidden = [[calm_byte(rng, 4, 7) for _ in range(size)] for _ in range(HEADS)]
    weights = [[[calm_byte(rng, 2, 6) for _ in range(size)] for _ in range(rows)] for _ in range(engine.LANES)]
    scales = [[[rng.randrange(118, 131) for _ in range(size // 32)] for _ in range(rows)]
              for _ in range(engine.LANES)]
    return hidden, weights, scales


def beat_fields(beat):
    return {
        "value": beat & 0xFFFFFFFF,
        "token": beat >> 32 & 0x1FFFF,
        "rank": beat >> 49 & 7,
        "head": beat >> 52 & 3,
        "kind": beat >> 54 & 1,
        "valid": beat >> 55 & 1,
        "top": beat >> 56,
    }


def log_prob_errors(beats, logits, engine_index, tolerance=1e-4):
    """Compare result beats with a float64 log-softmax.

    logits[head] maps engine row to the float value of every finite row.
    Returns a list of messages, empty when every beat agrees.
    """
    errors = []
    if len(beats) != engine.RESULT_BEATS:
        return ["%d beats" % len(beats)]
    for head in range(HEADS):
        values = logits[head]
        if values:
            top = max(values.values())
            lse = top + math.log(sum(math.exp(value - top) for value in values.values()))
        ranked = sorted(values.items(), key=lambda item: (-item[1], item[0]))
        for rank in range(8):
            fields = beat_fields(beats[9 * head + rank])
            if (fields["rank"], fields["head"], fields["kind"], fields["top"]) != (rank, head, 0, 0):
                errors.append("head %d rank %d: fields %s" % (head, rank, fields))
            if rank >= len(ranked):
                if fields["valid"] or fields["value"] or fields["token"]:
                    errors.append("head %d rank %d: should be empty" % (head, rank))
                continue
            row, value = ranked[rank]
            if fields["token"] != engine_index * 8192 + row or not fields["valid"]:
                errors.append("head %d rank %d: token %d" % (head, rank, fields["token"]))
            expected = value - lse
            if abs(fp.to_float(fields["value"]) - expected) > tolerance * max(1.0, abs(expected)):
                errors.append("head %d rank %d: %r against %r" % (head, rank, fp.to_float(fields["value"]), expected))
        fields = beat_fields(beats[9 * head + 8])
        if (fields["kind"], fields["valid"], fields["head"], fields["token"], fields["rank"]) != (1, 1, head, 0, 0):
            errors.append("head %d LSE beat fields %s" % (head, fields))
        if not values:
            if fields["value"] != fp.NEG_INF:
                errors.append("head %d: empty head without -inf" % head)
        elif abs(fp.to_float(fields["value"]) - lse) > tolerance * max(1.0, abs(lse)):
            errors.append("head %d: LSE %r against %r" % (head, fp.to_float(fields["value"]), lse))
    return errors


def finite_logits(step):
    logits = [{} for _ in range(HEADS)]
    for lane in step.lanes:
        for row, per_head in enumerate(lane.logits):
            for head, (bits, finite) in enumerate(per_head):
                if finite:
                    logits[head][lane.index * 1024 + row] = fp.to_float(bits)
    return logits


class BlockSumTest(unittest.TestCase):
    def test_matches_product_by_product(self):
        rng = random.Random(10)
        size, rows = 256, 3
        hidden = [[rng.randrange(256) for _ in range(size)] for _ in range(HEADS)]
        weights = [[rng.randrange(256) for _ in range(size)] for _ in range(rows)]
        sums = engine.block_sums(weights, hidden)
        for row in range(rows):
            for head in range(HEADS):
                for block in range(size // 32):
                    span = slice(32 * block, 32 * block + 32)
                    expected = engine.block_sum_reference(weights[row][span], hidden[head][span])
                    self.assertEqual(sums[row][head][block], expected)
        self.assertTrue(any(value is None for row in sums for head in row for value in head))


class RowTest(unittest.TestCase):
    def test_logit_against_float64(self):
        rng = random.Random(11)
        size = 512
        for _ in range(50):
            hidden = [[calm_byte(rng, 4, 7) for _ in range(size)] for _ in range(HEADS)]
            weights = [[calm_byte(rng, 2, 6) for _ in range(size)]]
            scales = [rng.randrange(110, 140) for _ in range(size // 32)]
            sums = engine.block_sums(weights, hidden)[0]
            for head in range(HEADS):
                logit, finite = engine.row_logit(sums[head], scales)
                self.assertTrue(finite)
                terms = [math.ldexp(sums[head][block], scales[block] - 145) for block in range(size // 32)]
                # one rounding a block and one an addition, each within half a step of its operand sum
                bound = sum(abs(term) for term in terms) * (len(terms) + 1) * 2.0 ** -24
                self.assertLessEqual(abs(fp.to_float(logit) - sum(terms)), bound)

    def test_nan_scale_and_nan_element(self):
        self.assertFalse(engine.row_logit([5, 5], [127, 0xFF])[1])
        self.assertFalse(engine.row_logit([None, 5], [127, 127])[1])
        self.assertEqual(engine.row_logit([1 << 18, 1 << 19], [127, 127]), (0x40400000, True))

    def test_overflow_is_sticky(self):
        # two blocks of 1.5 x 2^127 overflow, and a large negative block after them does not recover
        big = 3 << 17
        self.assertFalse(engine.row_logit([big, big, -big], [254, 254, 254])[1])
        self.assertTrue(engine.row_logit([big, -big, big], [254, 254, 254])[1])
        self.assertFalse(engine.row_logit([1 << 19, -(1 << 19)], [254, 254])[1])


class LogSumExpTest(unittest.TestCase):
    def test_against_float64(self):
        rng = random.Random(12)
        for _ in range(20):
            values = [fp.from_float(rng.uniform(-30, 30)) for _ in range(200)]
            state = engine.LogSumExp()
            for value in values:
                state.update(value)
            floats = [fp.to_float(value) for value in values]
            top = max(floats)
            self.assertEqual(fp.to_float(state.m), top)
            expected = sum(math.exp(value - top) for value in floats)
            self.assertLess(abs(fp.to_float(state.s) / expected - 1), 1e-4)

    def test_first_and_equal(self):
        state = engine.LogSumExp()
        state.update(0x40000000)
        self.assertEqual((state.m, state.s), (0x40000000, fp.ONE))
        state.update(0x40000000)
        self.assertEqual((state.m, state.s), (0x40000000, 0x40000000))
        state.update(0xC2F00000)
        self.assertEqual(state.s, 0x40000000)

    def test_subtraction_overflow_gives_zero(self):
        state = engine.LogSumExp()
        state.update(0xFF000000)
        state.update(0x7F000000)
        self.assertEqual((state.m, state.s), (0x7F000000, fp.ONE))


class RankTest(unittest.TestCase):
    def test_tie_rule(self):
        low = engine.Entry(5, fp.ONE)
        high = engine.Entry(9, fp.ONE)
        better = engine.Entry(12, 0x40000000)
        self.assertTrue(engine.ranks_before(low, high))
        self.assertFalse(engine.ranks_before(high, low))
        self.assertTrue(engine.ranks_before(better, low))
        self.assertTrue(engine.ranks_before(high, None))
        self.assertFalse(engine.ranks_before(None, high))
        self.assertEqual(engine.best_entries([high, None, better, low]), [better, low, high])

    def test_negative_logits_order_by_value(self):
        entries = [engine.Entry(row, fp.from_float(value)) for row, value in enumerate([-1.0, -3.0, -2.0, 0.0])]
        self.assertEqual([entry.row for entry in engine.best_entries(entries)], [3, 0, 2, 1])

    def test_word_layout(self):
        entry = engine.Entry(0x1ABC, 0xC0490FDB)
        word = engine.entry_word(entry)
        self.assertEqual(word, 1 << 45 | 0x1ABC << 32 | 0xC0490FDB)
        self.assertEqual(engine.word_entry(word), entry)
        self.assertIsNone(engine.word_entry(0))

    def test_identical_lanes_rank_by_lane(self):
        rng = random.Random(13)
        hidden, weights, scales = random_step_data(rng, 256, 2)
        step = engine.run_step(hidden, [weights[0]] * 8, [scales[0]] * 8, 0)
        for head in range(HEADS):
            words = step.frames[-1][10 * head + 1:10 * head + 9]
            rows = [word >> 32 & 0x1FFF for word in words]
            values = {word & 0xFFFFFFFF for word in words}
            self.assertEqual(len(values), 1)
            self.assertEqual(rows, sorted(rows))
            self.assertEqual([row // 1024 for row in rows], list(range(8)))

    def test_lane_keeps_best_eight(self):
        rng = random.Random(14)
        hidden, weights, scales = random_step_data(rng, 256, 40)
        lane = engine.run_lane(5, hidden, weights[0], scales[0])
        for head in range(HEADS):
            everything = [engine.Entry(5 * 1024 + row, lane.logits[row][head][0]) for row in range(40)]
            expected = sorted(everything, key=lambda entry: (-fp.to_float(entry.logit), entry.row))[:8]
            self.assertEqual(lane.lists[head], expected)


class MergeTest(unittest.TestCase):
    def test_partials(self):
        empty = (fp.NEG_INF, fp.POS_ZERO)
        own = (0x40000000, 0x3FC00000)
        self.assertEqual(engine.merge_partials(empty, empty), empty)
        self.assertEqual(engine.merge_partials(empty, own), own)
        self.assertEqual(engine.merge_partials(own, empty), own)
        self.assertEqual(engine.merge_partials(own, own), (0x40000000, 0x40400000))
        higher = (0x40400000, fp.ONE)
        m, s = engine.merge_partials(higher, own)
        self.assertEqual(m, 0x40400000)
        self.assertAlmostEqual(fp.to_float(s), 1 + 1.5 * math.exp(-1), places=5)
        m, s = engine.merge_partials(own, higher)
        self.assertEqual(m, 0x40400000)
        self.assertAlmostEqual(fp.to_float(s), 1 + 1.5 * math.exp(-1), places=5)

    def test_candidate_ties_follow_row(self):
        lane = engine.LaneResult(3)
        lane.lists[0] = [engine.Entry(3072, fp.ONE), engine.Entry(3073, 0x3F000000)]
        lane.lse[0] = engine.LogSumExp(fp.ONE, fp.ONE, False)
        frame = engine.empty_frame()
        frame[0] = fp.ONE
        frame[9] = fp.ONE
        frame[1] = engine.entry_word(engine.Entry(5000, fp.ONE))
        frame[2] = engine.entry_word(engine.Entry(100, 0x3F000000))
        out = engine.merge_frame(frame, lane)
        rows = [engine.word_entry(word).row for word in out[1:5]]
        self.assertEqual(rows, [3072, 5000, 100, 3073])
        self.assertEqual(out[5:9], [0] * 4)
        self.assertEqual(out[9], 0x40000000)
        self.assertEqual(out[10:20], engine.empty_frame()[10:20])

    def test_empty_frame(self):
        frame = engine.empty_frame()
        self.assertEqual(len(frame), 40)
        self.assertEqual(frame[:10], [0xFF800000] + [0] * 8 + [0])


class StepTest(unittest.TestCase):
    def test_log_probabilities(self):
        rng = random.Random(15)
        for size, rows in ((256, 4), (512, 3), (256, 1)):
            hidden, weights, scales = random_step_data(rng, size, rows)
            step = engine.run_step(hidden, weights, scales, 6)
            self.assertEqual(log_prob_errors(step.beats, finite_logits(step), 6), [])

    def test_check_detects_a_wrong_beat(self):
        rng = random.Random(16)
        hidden, weights, scales = random_step_data(rng, 256, 2)
        step = engine.run_step(hidden, weights, scales, 6)
        logits = finite_logits(step)
        self.assertEqual(log_prob_errors(step.beats, logits, 6), [])

        wrong = list(step.beats)
        wrong[1] = (wrong[1] & ~0xFFFFFFFF) | fp.add(wrong[1] & 0xFFFFFFFF, 0xBA83126F)
        self.assertNotEqual(log_prob_errors(wrong, logits, 6), [])
        swapped = list(step.beats)
        swapped[1], swapped[2] = swapped[2], swapped[1]
        self.assertNotEqual(log_prob_errors(swapped, logits, 6), [])
        self.assertNotEqual(log_prob_errors(step.beats, logits, 7), [])

    def test_nonfinite_rows_are_left_out(self):
        rng = random.Random(17)
        hidden, weights, scales = random_step_data(rng, 256, 3)
        weights[2][1][40] = 0x7F
        scales[5][0][3] = 0xFF
        for element in range(32):
            weights[6][2][element] = 0x7E
        scales[6][2][0] = 0xFE
        step = engine.run_step(hidden, weights, scales, 1)
        for lane, row in ((2, 1), (5, 0), (6, 2)):
            self.assertTrue(step.lanes[lane].nonfinite)
            self.assertFalse(any(finite for _, finite in step.lanes[lane].logits[row]))
        self.assertFalse(step.lanes[0].nonfinite)
        logits = finite_logits(step)
        self.assertEqual(len(logits[0]), 21)
        self.assertEqual(log_prob_errors(step.beats, logits, 1), [])

    def test_empty_head(self):
        rng = random.Random(18)
        hidden, weights, scales = random_step_data(rng, 256, 1)
        hidden[1][7] = 0xFF
        for lane in range(6):
            scales[lane][0][2] = 0xFF
        step = engine.run_step(hidden, weights, scales, 2)
        logits = finite_logits(step)
        self.assertEqual([len(values) for values in logits], [2, 0, 2, 2])
        self.assertEqual(log_prob_errors(step.beats, logits, 2), [])
        self.assertEqual(step.beats[17], 1 << 55 | 1 << 54 | 1 << 52 | fp.NEG_INF)
        self.assertEqual(step.beats[9], 1 << 52)
        self.assertEqual(step.beats[7], 7 << 49)


class StreamTest(unittest.TestCase):
    def test_xorshift(self):
        self.assertEqual(engine.xorshift32(1), 270369)
        self.assertEqual(engine.xorshift32(270369), 67634689)

    def test_generator_beats(self):
        beats = engine.generator_beats(0x01234567, 8)
        state = 0x01234567
        outputs = []
        for _ in range(17):
            state = engine.xorshift32(state)
            outputs.append(state)
        scale, data = beats[0]
        self.assertEqual(data & 0xFFFFFFFF, outputs[0] & 0xBFBFBFBF)
        self.assertEqual(data >> 480, outputs[15] & 0xBFBFBFBF)
        self.assertEqual(scale, (outputs[16] & 0x0F0F) + 0x7878)
        for scale, data in beats:
            self.assertEqual(data & ~int("BF" * 64, 16), 0)
            self.assertTrue(0x78 <= scale & 0xFF <= 0x87 and 0x78 <= scale >> 8 <= 0x87)

    def test_weight_beats_round_trip(self):
        rng = random.Random(19)
        size, rows = 256, 2
        _, weights, scales = random_step_data(rng, size, rows)
        beats = engine.weight_beats(weights, scales)
        self.assertEqual(len(beats), rows * size // 8)

        # beat 37: row 1, elements 40 .. 47, block 1, pair 1 (lanes 2 and 3)
        scale, data = beats[37]
        self.assertEqual(scale, scales[2][1][1] | scales[3][1][1] << 8)
        self.assertEqual(data >> (64 * 5) & 0xFF, weights[5][1][40])
        self.assertEqual(data >> (64 * 5 + 56) & 0xFF, weights[5][1][47])
        self.assertEqual(engine.unpack_weight_beats(beats, size, rows), (weights, scales))
        with self.assertRaises(ValueError):
            engine.unpack_weight_beats(beats[:-1], size, rows)

    def test_hidden_beats_and_chain(self):
        size = 256
        hidden = [[(head * 64 + element) & 0xFF for element in range(size)] for head in range(HEADS)]
        beats = engine.hidden_beats(hidden)
        self.assertEqual(len(beats), 4 * size // 32)
        self.assertEqual(beats[0] & 0xFF, hidden[0][0])
        self.assertEqual(beats[0] >> 248, hidden[0][31])
        self.assertEqual(beats[8] & 0xFF, hidden[1][0])
        words = engine.chain_words(hidden)
        self.assertEqual(len(words), 2 * len(beats))
        self.assertEqual(words[0], (0, 0, beats[0] & ((1 << 128) - 1)))
        self.assertEqual(words[1], (0, 1, beats[0] >> 128))
        self.assertEqual(words[17], (1, 1, beats[8] >> 128))


if __name__ == "__main__":
    unittest.main()
