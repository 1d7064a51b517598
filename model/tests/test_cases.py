"""Checks of the committed vectors: up to date, readable and consistent."""

import os
import shutil
import tempfile
import unittest

import gen_cases
from lmh import engine
from tests.test_engine import finite_logits, log_prob_errors

CASES = gen_cases.CASES


def read_lines(path):
    with open(path) as handle:
        return [line.rstrip("\n") for line in handle]


def read_hex(path, digits):
    lines = read_lines(path)
    for line in lines:
        if len(line) != digits:
            raise ValueError("%s: line of %d digits" % (path, len(line)))
    return [int(line, 16) for line in lines]


def split_hidden(beats, size):
    hidden = []
    for head in range(engine.HEADS):
        values = []
        for beat in beats[head * size // 32:(head + 1) * size // 32]:
            values += [beat >> (8 * element) & 0xFF for element in range(32)]
        hidden.append(values)
    return hidden


class CommittedCasesTest(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.files = gen_cases.build_cases()

    def test_up_to_date(self):
        self.assertEqual(gen_cases.compare(CASES, self.files), [])

    def test_detects_a_changed_file(self):
        with tempfile.TemporaryDirectory() as scratch:
            copy = os.path.join(scratch, "cases")
            gen_cases.write(copy, self.files)
            self.assertEqual(gen_cases.compare(copy, self.files), [])
            path = os.path.join(copy, "basic", "step0.res")
            lines = read_lines(path)
            lines[3] = lines[3][:-1] + ("0" if lines[3][-1] != "0" else "1")
            with open(path, "w") as handle:
                handle.write("".join(line + "\n" for line in lines))
            os.remove(os.path.join(copy, "wl", "step0.hs"))
            open(os.path.join(copy, "stray"), "w").close()
            self.assertEqual(gen_cases.compare(copy, self.files),
                             ["differs: basic/step0.res", "missing: wl/step0.hs", "not generated: stray"])

    def test_generation_is_repeatable(self):
        self.assertEqual(gen_cases.build_cases(), self.files)

    def test_size(self):
        self.assertLess(sum(len(text) for text in self.files.values()), 3 << 20)


class StepFilesTest(unittest.TestCase):
    """Rebuild each step from its files alone and check it against float64."""

    def check_step(self, folder, number):
        prefix = os.path.join(CASES, folder, "step%d." % number)
        size, rows, engine_index, mode, seed, hs_count, w_count = read_hex(prefix + "cfg", 8)
        self.assertEqual(hs_count, 4 * size // 32)
        self.assertEqual(w_count, rows * size // 8)
        hidden = split_hidden(read_hex(prefix + "hs", 64), size)
        if mode == 1:
            self.assertFalse(os.path.exists(prefix + "w"))
            beats = engine.generator_beats(seed, w_count)
        else:
            beats = [(value >> 512, value & ((1 << 512) - 1)) for value in read_hex(prefix + "w", 132)]
        self.assertEqual(len(beats), w_count)
        weights, scales = engine.unpack_weight_beats(beats, size, rows)
        step = engine.run_step(hidden, weights, scales, engine_index)
        expected = read_hex(prefix + "res", 16)
        self.assertEqual(step.beats, expected)
        self.assertEqual(log_prob_errors(expected, finite_logits(step), engine_index), [])

    def test_steps(self):
        checked = 0
        for folder in sorted(os.listdir(CASES)):
            if folder.startswith("lane_") or not os.path.isdir(os.path.join(CASES, folder)):
                continue
            for number in range(2):
                if os.path.exists(os.path.join(CASES, folder, "step%d.cfg" % number)):
                    with self.subTest(case=folder, step=number):
                        self.check_step(folder, number)
                    checked += 1
        self.assertEqual(checked, 21)

    def test_lanes(self):
        checked = 0
        for folder in sorted(os.listdir(CASES)):
            if not folder.startswith("lane_"):
                continue
            with self.subTest(case=folder):
                path = os.path.join(CASES, folder, "lane.")
                size, rows, index = read_hex(path + "cfg", 8)
                chain = read_hex(path + "chain", 35)
                self.assertEqual(len(chain), 8 * size // 32)
                hidden = [[0] * size for _ in range(engine.HEADS)]
                for word in chain:
                    head, address, data = word >> 136, word >> 128 & 0xFF, word & ((1 << 128) - 1)
                    for element in range(16):
                        hidden[head][16 * address + element] = data >> (8 * element) & 0xFF
                lines = read_hex(path + "w", 18)
                self.assertEqual(len(lines), rows * size // 8)
                weights = [[0] * size for _ in range(rows)]
                scales = [[0] * (size // 32) for _ in range(rows)]
                for number, line in enumerate(lines):
                    row, q = divmod(number, size // 8)
                    for element in range(8):
                        weights[row][8 * q + element] = line >> (8 * element) & 0xFF
                    if q % 4 == 3:
                        scales[row][q // 4] = line >> 64
                lane = engine.run_lane(index, hidden, weights, scales)
                incoming = read_hex(path + "mg_in", 12)
                self.assertEqual(engine.merge_frame(incoming, lane), read_hex(path + "mg_out", 12))
                checked += 1
        self.assertEqual(checked, 9)


if __name__ == "__main__":
    unittest.main()
