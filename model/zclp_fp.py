# ============================================================================
# zclp_fp.py  Bit-exact FP32 FMA and divider reference
# ============================================================================
"""Bit-exact FP32 FMA and divider with DAZ, FTZ after rounding, RNE."""

QNAN = 0x7FC00000
SIGN = 0x80000000


def _decode(x):
    s = x >> 31
    e = (x >> 23) & 0xFF
    m = x & 0x7FFFFF
    if e == 255:
        return s, ('nan' if m else 'inf'), 0, 0
    if e == 0:
        return s, 'zero', 0, 0
    return s, 'num', m | 0x800000, e - 150


def _round(s, n, e):
    # value = n * 2^e, n > 0
    L = n.bit_length()
    if L > 24:
        sh = L - 24
        q = n >> sh
        r = n & ((1 << sh) - 1)
        half = 1 << (sh - 1)
        if r > half or (r == half and (q & 1)):
            q += 1
            if q == 1 << 24:
                q >>= 1
                sh += 1
        e += sh
    else:
        q = n << (24 - L)
        e -= 24 - L
    lead = e + 23
    if lead < -126:
        return s << 31
    if lead > 127:
        return (s << 31) | 0x7F800000
    return (s << 31) | ((lead + 127) << 23) | (q & 0x7FFFFF)


def fma(a, b, c):
    sa, ka, ma, ea = _decode(a)
    sb, kb, mb, eb = _decode(b)
    sc, kc, mc, ec = _decode(c)
    if 'nan' in (ka, kb, kc):
        return QNAN
    sp = sa ^ sb
    if ka == 'inf' or kb == 'inf':
        if ka == 'zero' or kb == 'zero':
            return QNAN
        if kc == 'inf' and sc != sp:
            return QNAN
        return (sp << 31) | 0x7F800000
    if kc == 'inf':
        return (sc << 31) | 0x7F800000
    if ka == 'zero' or kb == 'zero':
        if kc == 'zero':
            return SIGN if (sp and sc) else 0
        return c
    pn = ma * mb
    pe = ea + eb
    if kc == 'zero':
        return _round(sp, pn, pe)
    e = min(pe, ec)
    pv = (pn << (pe - e)) * (-1 if sp else 1)
    cv = (mc << (ec - e)) * (-1 if sc else 1)
    v = pv + cv
    if v == 0:
        return 0
    return _round(1 if v < 0 else 0, abs(v), e)


def div(a, b):
    sa, ka, ma, ea = _decode(a)
    sb, kb, mb, eb = _decode(b)
    s = sa ^ sb
    if ka == 'nan' or kb == 'nan':
        return QNAN
    if ka == 'inf':
        return QNAN if kb == 'inf' else (s << 31) | 0x7F800000
    if kb == 'inf':
        return s << 31
    if ka == 'zero':
        return QNAN if kb == 'zero' else s << 31
    if kb == 'zero':
        return (s << 31) | 0x7F800000
    k = 28
    q, r = divmod(ma << k, mb)
    n = (q << 1) | (1 if r else 0)
    return _round(s, n, ea - eb - k - 1)


def mul(a, b):
    return fma(a, b, SIGN)


def sub(a, b):
    return fma(b, 0xBF800000, a)


def add(a, b):
    return fma(a, 0x3F800000, b)
