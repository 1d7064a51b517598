"""Bit-exact arithmetic of the engine on integer bit patterns.

Every FP32 result goes through round_dyadic, which rounds an exact value
n x 2^k once (nearest, ties to even, unbounded exponent) and then flushes
magnitudes below 2^-126 to +0 and sends 2^128 and above to infinity.
"""

from decimal import Decimal, localcontext
from fractions import Fraction
import struct

POS_ZERO = 0x00000000
ONE = 0x3F800000
POS_INF = 0x7F800000
NEG_INF = 0xFF800000
NAN = 0x7FC00000

LOG2E_Q24 = 24204406
LN2_Q24 = 11629080

# FP32 decoding

ZERO, NORMAL, INF, NAN_CLASS = range(4)


def decode(bits):
    """Return (class, sign, n, k) with a finite value of n x 2^k (n signed).

    A subnormal or -0 input is read as +0: the engine never produces one.
    """
    bits &= 0xFFFFFFFF
    sign = bits >> 31
    biased = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if biased == 0xFF:
        if fraction:
            return NAN_CLASS, sign, 0, 0
        return INF, sign, 0, 0
    if biased == 0:
        return ZERO, 0, 0, 0
    n = (1 << 23) | fraction
    return NORMAL, sign, -n if sign else n, biased - 150


def is_nan(bits):
    return decode(bits)[0] == NAN_CLASS


def is_finite(bits):
    return decode(bits)[0] in (ZERO, NORMAL)


def round_dyadic(n, k):
    """FP32 bits of n x 2^k under the engine's single rounding rule."""
    if n == 0:
        return POS_ZERO
    sign = 1 if n < 0 else 0
    magnitude = -n if sign else n
    length = magnitude.bit_length()
    if length > 24:
        shift = length - 24
        q = magnitude >> shift
        rest = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and q & 1):
            q += 1
            if q == 1 << 24:
                q >>= 1
                shift += 1
        exponent = k + shift
    else:
        q = magnitude << (24 - length)
        exponent = k - (24 - length)

    # q x 2^exponent with 2^23 <= q < 2^24
    biased = exponent + 150
    if biased < 1:
        return POS_ZERO
    if biased >= 255:
        return NEG_INF if sign else POS_INF
    return (sign << 31) | (biased << 23) | (q - (1 << 23))


def round_fraction(value):
    """FP32 bits of an exact Fraction whose denominator is a power of two."""
    value = Fraction(value)
    denominator = value.denominator
    if denominator & (denominator - 1):
        raise ValueError("not a dyadic rational: %s" % value)
    return round_dyadic(value.numerator, -(denominator.bit_length() - 1))


# Conversions

def to_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits & 0xFFFFFFFF))[0]


def from_float(value):
    """FP32 bits of a Python float, rounded by the engine's rule."""
    if value != value:
        return NAN
    if value in (float("inf"), float("-inf")):
        return POS_INF if value > 0 else NEG_INF
    return round_fraction(Fraction(value))


def to_fraction(bits):
    kind, _, n, k = decode(bits)
    if kind not in (ZERO, NORMAL):
        raise ValueError("not finite: 0x%08X" % bits)
    return Fraction(n) * Fraction(2) ** k


def e4m3_units(byte):
    """E4M3 value as an integer in units of 2^-9, or None for NaN."""
    byte &= 0xFF
    if byte & 0x7F == 0x7F:
        return None
    exponent = (byte >> 3) & 0xF
    mantissa = byte & 7
    significand = (8 + mantissa) if exponent else mantissa
    units = significand << (max(exponent, 1) - 1)
    return -units if byte & 0x80 else units


def e4m3_to_float(byte):
    units = e4m3_units(byte)
    return float("nan") if units is None else units / 512


def e4m3_from_float(value):
    """Nearest E4M3 byte, ties to even, saturating at 448 and giving +0 for zero."""
    value = Fraction(value)
    sign = 0x80 if value < 0 else 0
    target = abs(value) * 512
    best = 0
    for byte in range(1, 0x7F):
        distance = abs(e4m3_units(byte) - target)
        current = abs(e4m3_units(best) - target)
        if distance < current or (distance == current and not byte & 1):
            best = byte
    return sign | best if best else 0


def e8m0_to_float(scale):
    return float("nan") if scale == 0xFF else 2.0 ** (scale - 127)


# Row arithmetic

def e4m3_product(w, h):
    """Exact product of two E4M3 bytes in units of 2^-18, or None for NaN."""
    a = e4m3_units(w)
    b = e4m3_units(h)
    if a is None or b is None:
        return None
    return a * b


def block_result(S, scale):
    """FP32 of S x 2^-18 x 2^(scale-127) and whether the block is finite.

    S is the exact block sum in units of 2^-18, or None when the block
    holds a NaN element.
    """
    if S is None or scale == 0xFF:
        return NAN, False
    bits = round_dyadic(S, scale - 127 - 18)
    return bits, is_finite(bits)


# Addition and fused multiply-add

def _special_sum(terms):
    """Result of a sum whose terms include a NaN or an infinity, else None.

    terms holds (class, sign) pairs of the addends.
    """
    if any(kind == NAN_CLASS for kind, _ in terms):
        return NAN
    infinities = {sign for kind, sign in terms if kind == INF}
    if not infinities:
        return None
    if len(infinities) == 2:
        return NAN
    return NEG_INF if infinities.pop() else POS_INF


def _exact_sum(parts):
    """Sum of (n, k) pairs as one (n, k)."""
    k = min(part[1] for part in parts)
    n = sum(part[0] << (part[1] - k) for part in parts)
    return n, k


def add(a, b):
    da = decode(a)
    db = decode(b)
    special = _special_sum([(da[0], da[1]), (db[0], db[1])])
    if special is not None:
        return special
    return round_dyadic(*_exact_sum([(da[2], da[3]), (db[2], db[3])]))


def sub(a, b):
    kind = decode(b)[0]
    if kind == ZERO:
        return add(a, POS_ZERO)
    return add(a, (b ^ 0x80000000) & 0xFFFFFFFF)


def fma(a, b, c):
    """FP32(a x b + c) with one rounding."""
    da = decode(a)
    db = decode(b)
    dc = decode(c)
    if NAN_CLASS in (da[0], db[0], dc[0]):
        return NAN
    product_sign = da[1] ^ db[1]
    if INF in (da[0], db[0]):
        if ZERO in (da[0], db[0]):
            return NAN
        product = (INF, product_sign)
    else:
        product = (NORMAL, product_sign)
    special = _special_sum([product, (dc[0], dc[1])])
    if special is not None:
        return special
    return round_dyadic(*_exact_sum([(da[2] * db[2], da[3] + db[3]), (dc[2], dc[3])]))


# Comparison

def order_value(bits):
    """An integer that orders non-NaN FP32 patterns by real value."""
    bits &= 0xFFFFFFFF
    if decode(bits)[0] == NAN_CLASS:
        raise ValueError("NaN has no order")
    if bits >> 31:
        return -(bits & 0x7FFFFFFF)
    return bits


def less(a, b):
    return order_value(a) < order_value(b)


def greater(a, b):
    return order_value(a) > order_value(b)


# Tables of the exp and ln units

def _exp_table():
    table = []
    with localcontext() as context:
        context.prec = 60
        ln2 = Decimal(2).ln()
        for k in range(129):
            value = (ln2 * k / 128).exp() * (1 << 23)
            table.append(int(value.to_integral_value()))
    return table


def _ln_table():
    table = []
    with localcontext() as context:
        context.prec = 60
        ln2 = Decimal(2).ln()
        for k in range(129):
            value = (Decimal(128 + k) / 128).ln() / ln2 * (1 << 24)
            table.append(int(value.to_integral_value()))
    return table


EXP_TABLE = _exp_table()
LN_TABLE = _ln_table()


def exp_unit(d):
    """exp(d) of the lane's exp unit, for d <= 0 or -infinity."""
    kind, sign, n, k = decode(d)
    if kind == NAN_CLASS:
        return NAN
    if kind == ZERO:
        return ONE
    if not sign:
        raise ValueError("exp unit argument must not be positive: 0x%08X" % d)
    if kind == INF or ((d >> 23) & 0xFF) >= 134:
        return POS_ZERO

    # a = floor(|d| x 2^20)
    significand = -n
    shift = k + 20
    a = significand << shift if shift >= 0 else significand >> -shift

    u = (a * LOG2E_Q24) >> 24
    whole = -((-u) >> 20)
    f = (whole << 20) - u
    exponent = -whole

    index = f >> 13
    rest = f & 0x1FFF
    mantissa = EXP_TABLE[index] + (((EXP_TABLE[index + 1] - EXP_TABLE[index]) * rest) >> 13)
    if exponent < -126:
        return POS_ZERO
    return ((exponent + 127) << 23) | (mantissa & 0x7FFFFF)


def ln_unit(s):
    """ln(s) of the top's ln unit, for s a positive normal FP32 pattern."""
    kind, sign, _, _ = decode(s)
    if kind != NORMAL or sign:
        raise ValueError("ln unit argument must be a positive normal: 0x%08X" % s)
    exponent = ((s >> 23) & 0xFF) - 127
    fraction = s & 0x7FFFFF

    index = fraction >> 16
    rest = fraction & 0xFFFF
    frac = LN_TABLE[index] + (((LN_TABLE[index + 1] - LN_TABLE[index]) * rest) >> 16)
    t = (exponent << 24) + frac
    p = t * LN2_Q24
    return round_dyadic(p, -48)
