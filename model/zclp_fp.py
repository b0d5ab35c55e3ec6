# ============================================================================
# zclp_fp.py  Bit-exact FP32 arithmetic of Zermatt-CLP
# ============================================================================

import struct

QNAN = 0x7FC00000
SIGN = 0x80000000
POS_ONE = 0x3F800000
NEG_ONE = 0xBF800000
NEG_ZERO = 0x80000000

_SIGN_BIT = 0x80000000
_EXP_MASK = 0x7F800000
_FRAC_MASK = 0x007FFFFF
_EXP_MAX = 255
_BIAS = 127
_FRAC_BITS = 23


# ----------------------------------------------------------------------------
# Classification
# ----------------------------------------------------------------------------

def _fields(bits):
    bits &= 0xFFFFFFFF
    return bits >> 31, (bits >> _FRAC_BITS) & 0xFF, bits & _FRAC_MASK


def is_nan(bits):
    _, exp, frac = _fields(bits)
    return exp == _EXP_MAX and frac != 0


def is_inf(bits):
    _, exp, frac = _fields(bits)
    return exp == _EXP_MAX and frac == 0


def is_finite(bits):
    _, exp, _ = _fields(bits)
    return exp != _EXP_MAX


def daz(bits):
    """Subnormal inputs read as zero of the same sign."""
    sign, exp, _ = _fields(bits)
    if exp == 0:
        return sign << 31
    return bits & 0xFFFFFFFF


def from_float(value):
    """Python float to binary32 bits, rounded by the host to nearest even."""
    return struct.unpack("<I", struct.pack("<f", value))[0]


def to_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits & 0xFFFFFFFF))[0]


# ----------------------------------------------------------------------------
# Rounding and packing
# ----------------------------------------------------------------------------

def _zero(sign):
    return sign << 31


def _inf(sign):
    return (sign << 31) | _EXP_MASK


def _round_pack(sign, num, den, scale):
    """Round sign * num / den * 2**scale (num, den > 0) to binary32.

    The significand is rounded to 24 bits, nearest even, with an unbounded
    exponent. Flush to zero and overflow to infinity follow the rounding.
    """
    top = num.bit_length() - den.bit_length()
    if top >= 0:
        below = num < (den << top)
    else:
        below = (num << -top) < den
    if below:
        top -= 1

    # Significand in [2**23, 2**24) and the remainder of the division
    shift = _FRAC_BITS - top
    if shift >= 0:
        significand, remainder = divmod(num << shift, den)
        divisor = den
    else:
        divisor = den << -shift
        significand, remainder = divmod(num, divisor)

    twice = remainder << 1
    if twice > divisor or (twice == divisor and significand & 1):
        significand += 1
        if significand == 1 << 24:
            significand >>= 1
            top += 1

    exp = top + scale + _BIAS
    if exp >= _EXP_MAX:
        return _inf(sign)
    if exp <= 0:
        return _zero(sign)
    return (sign << 31) | (exp << _FRAC_BITS) | (significand & _FRAC_MASK)


def _significand(exp, frac):
    """Integer significand and exponent of its LSB for a DAZ-read operand."""
    if exp == 0:
        return 0, 0
    return (1 << _FRAC_BITS) | frac, exp - _BIAS - _FRAC_BITS


# ----------------------------------------------------------------------------
# Operations
# ----------------------------------------------------------------------------

def fma(a, b, c):
    """round(a * b + c) with a single rounding."""
    sign_a, exp_a, frac_a = _fields(daz(a))
    sign_b, exp_b, frac_b = _fields(daz(b))
    sign_c, exp_c, frac_c = _fields(daz(c))

    if is_nan(a) or is_nan(b) or is_nan(c):
        return QNAN

    product_sign = sign_a ^ sign_b
    a_inf = exp_a == _EXP_MAX
    b_inf = exp_b == _EXP_MAX
    c_inf = exp_c == _EXP_MAX
    a_zero = exp_a == 0
    b_zero = exp_b == 0

    # Infinities and invalid operations
    if (a_inf and b_zero) or (b_inf and a_zero):
        return QNAN
    if a_inf or b_inf:
        if c_inf and sign_c != product_sign:
            return QNAN
        return _inf(product_sign)
    if c_inf:
        return _inf(sign_c)

    # Exact sum on a common LSB exponent
    mant_a, lsb_a = _significand(exp_a, frac_a)
    mant_b, lsb_b = _significand(exp_b, frac_b)
    mant_c, lsb_c = _significand(exp_c, frac_c)
    product = mant_a * mant_b
    lsb_p = lsb_a + lsb_b
    if product == 0:
        lsb_p = lsb_c
    if mant_c == 0:
        lsb_c = lsb_p
    lsb = min(lsb_p, lsb_c)
    total = (product << (lsb_p - lsb)) * (-1 if product_sign else 1)
    total += (mant_c << (lsb_c - lsb)) * (-1 if sign_c else 1)

    if total == 0:
        if product == 0 and mant_c == 0:
            return _zero(product_sign & sign_c)
        return _zero(0)
    sign = 1 if total < 0 else 0
    return _round_pack(sign, abs(total), 1, lsb)


def div(a, b):
    """Correctly rounded a / b."""
    sign_a, exp_a, frac_a = _fields(daz(a))
    sign_b, exp_b, frac_b = _fields(daz(b))

    if is_nan(a) or is_nan(b):
        return QNAN

    sign = sign_a ^ sign_b
    a_inf = exp_a == _EXP_MAX
    b_inf = exp_b == _EXP_MAX
    a_zero = exp_a == 0
    b_zero = exp_b == 0

    # Infinities, zeros and invalid operations
    if (a_inf and b_inf) or (a_zero and b_zero):
        return QNAN
    if a_inf or b_zero:
        return _inf(sign)
    if b_inf or a_zero:
        return _zero(sign)

    mant_a, lsb_a = _significand(exp_a, frac_a)
    mant_b, lsb_b = _significand(exp_b, frac_b)
    return _round_pack(sign, mant_a, mant_b, lsb_a - lsb_b)


def mul(a, b):
    return fma(a, b, NEG_ZERO)


def add(x, y):
    return fma(x, POS_ONE, y)


def sub(x, y):
    """x - y, written as y * -1 + x."""
    return fma(y, NEG_ONE, x)
