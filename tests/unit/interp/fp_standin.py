# ============================================================================
# fp_standin.py  Exact FP32 FMA reference for interpolator tests
# ============================================================================

# The value is formed exactly with fractions and rounded once, so this shares
# no method with the fixed-point stand-in of the testbench

from fractions import Fraction

QNAN = 0x7FC00000


def _decode(x):
    sign = (x >> 31) & 1
    exponent = (x >> 23) & 0xFF
    fraction = x & 0x7FFFFF
    if exponent == 0xFF:
        return ('nan' if fraction else 'inf'), sign, None
    if exponent == 0:
        # Subnormal operands read as zero of the same sign
        return 'zero', sign, Fraction(0)
    magnitude = Fraction(fraction | 0x800000) * Fraction(2) ** (exponent - 150)
    return 'num', sign, -magnitude if sign else magnitude


def _infinity(sign):
    return (sign << 31) | 0x7F800000


def _round(value):
    sign = 1 if value < 0 else 0
    magnitude = -value if sign else value
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** exponent > magnitude:
        exponent -= 1
    if Fraction(2) ** (exponent + 1) <= magnitude:
        exponent += 1
    scaled = magnitude / Fraction(2) ** (exponent - 23)
    significand = scaled.numerator // scaled.denominator
    remainder = scaled - significand
    if remainder > Fraction(1, 2) or (remainder == Fraction(1, 2) and significand & 1):
        significand += 1
    if significand == 1 << 24:
        significand = 1 << 23
        exponent += 1
    if exponent < -126:
        return sign << 31
    if exponent > 127:
        return _infinity(sign)
    return (sign << 31) | ((exponent + 127) << 23) | (significand - (1 << 23))


def fma(a, b, c):
    kind_a, sign_a, value_a = _decode(a)
    kind_b, sign_b, value_b = _decode(b)
    kind_c, sign_c, value_c = _decode(c)
    if 'nan' in (kind_a, kind_b, kind_c):
        return QNAN
    sign_p = sign_a ^ sign_b
    if kind_a == 'inf' or kind_b == 'inf':
        if kind_a == 'zero' or kind_b == 'zero':
            return QNAN
        if kind_c == 'inf' and sign_c != sign_p:
            return QNAN
        return _infinity(sign_p)
    if kind_c == 'inf':
        return _infinity(sign_c)
    product = value_a * value_b
    total = product + value_c
    if total == 0:
        if product == 0 and value_c == 0:
            return (sign_p & sign_c) << 31
        return 0
    return _round(total)
