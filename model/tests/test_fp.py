"""Unit tests of the FP32, E4M3, exp and ln arithmetic."""

from fractions import Fraction
import math
import random
import unittest

import numpy

from lmh import fp


def e4m3_value(byte):
    """Plain float decoding of an E4M3 byte, written apart from the model."""
    sign = -1.0 if byte & 0x80 else 1.0
    exponent = (byte >> 3) & 0xF
    mantissa = byte & 7
    if exponent == 0:
        return sign * mantissa / 8 * 2.0 ** -6
    return sign * (1 + mantissa / 8) * 2.0 ** (exponent - 7)


def float32_bits(value):
    """Correctly rounded FP32 of a float64, flushed below 2^-126."""
    with numpy.errstate(over="ignore"):
        single = numpy.float32(value)
    if single != 0 and abs(float(single)) < 2.0 ** -126:
        return 0
    bits = int(numpy.array(single, dtype=numpy.float32).view(numpy.uint32))
    return 0 if bits == 0x80000000 else bits


def random_normal(rng, low_exponent=-40, high_exponent=40, sign=None):
    if sign is None:
        sign = rng.randrange(2)
    return sign << 31 | (rng.randrange(low_exponent, high_exponent) + 127) << 23 | rng.randrange(1 << 23)


class RoundingTest(unittest.TestCase):
    def test_ties_to_even(self):
        self.assertEqual(fp.round_dyadic((1 << 24) + 1, 0), 0x4B800000)
        self.assertEqual(fp.round_dyadic((1 << 24) + 3, 0), 0x4B800002)
        self.assertEqual(fp.round_dyadic(-((1 << 24) + 3), 0), 0xCB800002)
        self.assertEqual(fp.round_dyadic((1 << 25) - 1, -1), 0x4B800000)

    def test_flush_below_smallest_normal(self):
        self.assertEqual(fp.round_dyadic(1, -127), fp.POS_ZERO)
        self.assertEqual(fp.round_dyadic(-((1 << 24) - 1), -150), fp.POS_ZERO)
        self.assertEqual(fp.round_dyadic((1 << 25) - 1, -151), 0x00800000)
        self.assertEqual(fp.round_dyadic(1, -126), 0x00800000)

    def test_overflow(self):
        self.assertEqual(fp.round_dyadic((1 << 24) - 1, 104), 0x7F7FFFFF)
        self.assertEqual(fp.round_dyadic((1 << 25) - 1, 103), fp.POS_INF)
        self.assertEqual(fp.round_dyadic(-1, 128), fp.NEG_INF)

    def test_conversions(self):
        for value in (1.0, -2.5, 3.0e-38, 1.0e38, 0.1):
            self.assertEqual(fp.from_float(value), float32_bits(value))
            self.assertEqual(fp.to_float(fp.from_float(value)), float(numpy.float32(value)))
        self.assertEqual(fp.from_float(-0.0), fp.POS_ZERO)
        self.assertTrue(fp.is_nan(fp.from_float(float("nan"))))


class E4M3Test(unittest.TestCase):
    def test_every_product(self):
        for w in range(256):
            for h in range(256):
                product = fp.e4m3_product(w, h)
                if w & 0x7F == 0x7F or h & 0x7F == 0x7F:
                    self.assertIsNone(product)
                    continue
                self.assertEqual(product, e4m3_value(w) * e4m3_value(h) * 2.0 ** 18)
                self.assertLess(abs(product), 1 << 36)

    def test_float_conversions(self):
        for byte in range(256):
            if byte & 0x7F == 0x7F:
                self.assertTrue(math.isnan(fp.e4m3_to_float(byte)))
                continue
            self.assertEqual(fp.e4m3_to_float(byte), e4m3_value(byte))
            if byte != 0x80:
                self.assertEqual(fp.e4m3_from_float(e4m3_value(byte)), byte)
        self.assertEqual(fp.e4m3_from_float(1.0625), 0x38)
        self.assertEqual(fp.e4m3_from_float(1.1875), 0x3A)
        self.assertEqual(fp.e4m3_from_float(-1000.0), 0xFE)
        self.assertEqual(fp.e8m0_to_float(127), 1.0)
        self.assertTrue(math.isnan(fp.e8m0_to_float(0xFF)))

    def test_largest_and_smallest(self):
        self.assertEqual(e4m3_value(0x7E), 448.0)
        self.assertEqual(fp.e4m3_product(0x7E, 0x7E), 448 * 448 << 18)
        self.assertEqual(fp.e4m3_product(0x01, 0x81), -1)

    def test_block_sum_exact(self):
        rng = random.Random(3)
        for _ in range(200):
            weights = [rng.choice([b for b in range(256) if b & 0x7F != 0x7F]) for _ in range(32)]
            hidden = [rng.choice([b for b in range(256) if b & 0x7F != 0x7F]) for _ in range(32)]
            total = sum(fp.e4m3_product(w, h) for w, h in zip(weights, hidden))
            exact = sum(Fraction(e4m3_value(w)) * Fraction(e4m3_value(h)) for w, h in zip(weights, hidden))
            self.assertEqual(Fraction(total, 1 << 18), exact)
            self.assertLess(abs(total), 1 << 41)


class BlockResultTest(unittest.TestCase):
    def test_against_float64(self):
        rng = random.Random(4)
        for _ in range(3000):
            total = rng.randrange(-(1 << 41) + 1, 1 << 41) >> rng.randrange(42)
            scale = rng.randrange(0, 255)
            bits, finite = fp.block_result(total, scale)
            expected = float32_bits(math.ldexp(total, scale - 127 - 18))
            self.assertEqual(bits, expected)
            self.assertEqual(finite, expected & 0x7FFFFFFF != 0x7F800000)

    def test_rules(self):
        self.assertEqual(fp.block_result(0, 0x80), (fp.POS_ZERO, True))
        self.assertEqual(fp.block_result(0, 0xFF)[1], False)
        self.assertEqual(fp.block_result(None, 0x7F)[1], False)
        self.assertEqual(fp.block_result(1 << 18, 254), (0x7F000000, True))
        self.assertEqual(fp.block_result(1 << 19, 254), (fp.POS_INF, False))
        self.assertEqual(fp.block_result(-(1 << 19), 254), (fp.NEG_INF, False))
        self.assertEqual(fp.block_result(1, 0), (fp.POS_ZERO, True))


class AddTest(unittest.TestCase):
    def check_exact_cases(self, operation, reference, count):
        rng = random.Random(5)
        checked = 0
        for _ in range(count):
            a = random_normal(rng)
            b = random_normal(rng, -40, 40)
            if rng.randrange(4) == 0:
                b = (a & 0xFF800000) | rng.randrange(1 << 23) ^ (rng.randrange(2) << 31)
            exact = reference(Fraction(fp.to_float(a)), Fraction(fp.to_float(b)))
            approximate = reference(fp.to_float(a), fp.to_float(b))
            if Fraction(approximate) != exact:
                continue
            checked += 1
            self.assertEqual(operation(a, b), float32_bits(approximate), (hex(a), hex(b)))
        self.assertGreater(checked, count // 2)

    def test_add(self):
        self.check_exact_cases(fp.add, lambda a, b: a + b, 5000)

    def test_sub(self):
        self.check_exact_cases(fp.sub, lambda a, b: a - b, 5000)

    def test_special_values(self):
        one = fp.ONE
        self.assertEqual(fp.sub(one, one), fp.POS_ZERO)
        self.assertEqual(fp.add(0xBF800000, one), fp.POS_ZERO)
        self.assertEqual(fp.add(0x7F7FFFFF, 0x7F7FFFFF), fp.POS_INF)
        self.assertEqual(fp.sub(0xFF7FFFFF, 0x7F7FFFFF), fp.NEG_INF)
        self.assertEqual(fp.add(fp.POS_INF, one), fp.POS_INF)
        self.assertTrue(fp.is_nan(fp.add(fp.POS_INF, fp.NEG_INF)))
        self.assertTrue(fp.is_nan(fp.add(fp.NAN, one)))
        self.assertEqual(fp.add(0x00800000, 0x80800001), fp.POS_ZERO)
        self.assertEqual(fp.add(fp.POS_ZERO, fp.POS_ZERO), fp.POS_ZERO)


class FmaTest(unittest.TestCase):
    def test_against_float64(self):
        rng = random.Random(6)
        checked = 0
        for _ in range(5000):
            a = random_normal(rng, -20, 20, sign=0)
            b = random_normal(rng, -20, 1, sign=0)
            c = random_normal(rng, -10, 30, sign=0)
            exact = Fraction(fp.to_float(a)) * Fraction(fp.to_float(b)) + Fraction(fp.to_float(c))
            approximate = fp.to_float(a) * fp.to_float(b) + fp.to_float(c)
            if Fraction(approximate) != exact:
                continue
            checked += 1
            self.assertEqual(fp.fma(a, b, c), float32_bits(approximate))
        self.assertGreater(checked, 1000)

    def test_single_rounding(self):
        # (1 + 2^-12)^2 - 1 needs the product's low bits: one rounding keeps 2^-24
        a = 0x3F800800
        self.assertEqual(fp.fma(a, a, 0xBF800000), fp.from_float(2.0 ** -11 + 2.0 ** -24))
        self.assertEqual(fp.fma(fp.POS_ZERO, a, fp.ONE), fp.ONE)
        self.assertEqual(fp.fma(fp.ONE, fp.POS_ZERO, fp.POS_ZERO), fp.POS_ZERO)


class ExpTest(unittest.TestCase):
    def test_tables(self):
        self.assertEqual(fp.EXP_TABLE[0], 1 << 23)
        self.assertEqual(fp.EXP_TABLE[128], 1 << 24)
        self.assertEqual(fp.LN_TABLE[0], 0)
        self.assertEqual(fp.LN_TABLE[128], 1 << 24)
        self.assertEqual(len(fp.EXP_TABLE), 129)
        for k in range(129):
            self.assertLessEqual(abs(fp.EXP_TABLE[k] - 2.0 ** (k / 128) * 2 ** 23), 0.5 + 1e-6)
            self.assertLessEqual(abs(fp.LN_TABLE[k] - math.log2(1 + k / 128) * 2 ** 24), 0.5 + 1e-6)
        self.assertEqual(fp.LOG2E_Q24, round(math.log2(math.e) * 2 ** 24))
        self.assertEqual(fp.LN2_Q24, round(math.log(2) * 2 ** 24))

    def test_accuracy(self):
        rng = random.Random(7)
        arguments = [random_normal(rng, -30, 7, sign=1) for _ in range(20000)]
        arguments += [fp.from_float(-x / 64) for x in range(1, 64 * 90)]
        worst = 0.0
        for d in arguments:
            expected = math.exp(fp.to_float(d))
            if expected < 2.0 ** -126:
                continue
            result = fp.to_float(fp.exp_unit(d))
            worst = max(worst, abs(result / expected - 1))
        self.assertLess(worst, 1e-5)

    def test_special_arguments(self):
        self.assertEqual(fp.exp_unit(fp.POS_ZERO), fp.ONE)
        self.assertEqual(fp.exp_unit(fp.NEG_INF), fp.POS_ZERO)
        self.assertEqual(fp.exp_unit(fp.from_float(-128.0)), fp.POS_ZERO)
        self.assertEqual(fp.exp_unit(fp.from_float(-90.0)), fp.POS_ZERO)
        self.assertEqual(fp.exp_unit(fp.from_float(-1.0e-30)), fp.ONE)
        self.assertNotEqual(fp.exp_unit(fp.from_float(-87.0)), fp.POS_ZERO)
        with self.assertRaises(ValueError):
            fp.exp_unit(fp.ONE)

    def test_worked_example(self):
        # exp(-1): a = 2^20, u = 1512775, n = 2, f = 584377, i = 71, r = 2745
        low = round(2 ** (71 / 128) * 2 ** 23)
        high = round(2 ** (72 / 128) * 2 ** 23)
        mantissa = low + ((high - low) * 2745 >> 13)
        self.assertEqual(mantissa, 12344029)
        self.assertEqual(fp.exp_unit(0xBF800000), 125 << 23 | mantissa - (1 << 23))


class LnTest(unittest.TestCase):
    def test_accuracy(self):
        rng = random.Random(8)
        arguments = [random_normal(rng, 0, 14, sign=0) for _ in range(20000)]
        # Beyond 2^90 either way half an FP32 step of the result alone approaches 4e-6 and
        # the bound no longer holds. The sum of the log-sum-exp stays within [1, 8192].
        arguments += [random_normal(rng, -90, 91, sign=0) for _ in range(5000)]
        arguments += [fp.from_float(1 + k / 1024) for k in range(1024)]
        worst = 0.0
        for s in arguments:
            worst = max(worst, abs(fp.to_float(fp.ln_unit(s)) - math.log(fp.to_float(s))))
        self.assertLess(worst, 1e-5)

    def test_special_arguments(self):
        self.assertEqual(fp.ln_unit(fp.ONE), fp.POS_ZERO)
        self.assertEqual(fp.ln_unit(0x40000000), fp.from_float(11629080 / 2 ** 24))
        for bad in (fp.POS_ZERO, fp.POS_INF, fp.NAN, 0xBF800000):
            with self.assertRaises(ValueError):
                fp.ln_unit(bad)


class OrderTest(unittest.TestCase):
    def test_order_by_value(self):
        values = [fp.NEG_INF, 0xC2000000, 0xBF800000, 0xBF7FFFFF, fp.POS_ZERO, 0x00800000, fp.ONE, 0x7F7FFFFF,
                  fp.POS_INF]
        for lower, higher in zip(values, values[1:]):
            self.assertTrue(fp.less(lower, higher))
            self.assertFalse(fp.less(higher, lower))
        with self.assertRaises(ValueError):
            fp.less(fp.NAN, fp.ONE)


if __name__ == "__main__":
    unittest.main()
