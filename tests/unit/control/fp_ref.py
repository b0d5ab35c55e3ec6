# ============================================================================
# fp_ref.py  Exact FP32 FMA reference for the control benches
# ============================================================================
"""FMA on FP32 bit patterns, computed exactly with fractions and rounded
once, with the project's DAZ, flush-to-zero and canonical NaN rules."""

from fractions import Fraction

QNAN = 0x7FC00000


def _fields(x):
    return x >> 31, (x >> 23) & 0xFF, x & 0x7FFFFF


def _is_nan(x):
    _, e, m = _fields(x)
    return e == 0xFF and m != 0


def _is_inf(x):
    _, e, m = _fields(x)
    return e == 0xFF and m == 0


def _is_zero(x):
    return _fields(x)[1] == 0


def _value(x):
    s, e, m = _fields(x)
    v = Fraction((m | 0x800000) * 2 ** max(e - 150, 0), 2 ** max(150 - e, 0))
    return -v if s else v


def _round(v):
    sign = 1 if v < 0 else 0
    mag = -v if sign else v
    exponent = 0
    while mag >= 2 ** (exponent + 1):
        exponent += 1
    while mag < 2 ** exponent:
        exponent -= 1
    scaled = mag / Fraction(2) ** (exponent - 23)
    q = scaled.numerator // scaled.denominator
    rem = scaled - q
    if rem > Fraction(1, 2) or (rem == Fraction(1, 2) and q & 1):
        q += 1
    if q == 1 << 24:
        q >>= 1
        exponent += 1
    if exponent < -126:
        return sign << 31
    if exponent > 127:
        return (sign << 31) | 0x7F800000
    return (sign << 31) | ((exponent + 127) << 23) | (q & 0x7FFFFF)


def fma(a, b, c):
    """round(a * b + c) on FP32 bit patterns."""
    if _is_nan(a) or _is_nan(b) or _is_nan(c):
        return QNAN
    sp = (a >> 31) ^ (b >> 31)
    sc = c >> 31
    if (_is_inf(a) and _is_zero(b)) or (_is_zero(a) and _is_inf(b)):
        return QNAN
    if _is_inf(a) or _is_inf(b):
        if _is_inf(c) and sc != sp:
            return QNAN
        return (sp << 31) | 0x7F800000
    if _is_inf(c):
        return (sc << 31) | 0x7F800000
    product = Fraction(0) if (_is_zero(a) or _is_zero(b)) else _value(a) * _value(b)
    addend = Fraction(0) if _is_zero(c) else _value(c)
    total = product + addend
    if total == 0:
        if product == 0 and addend == 0:
            return (sp & sc) << 31
        return 0
    return _round(total)
