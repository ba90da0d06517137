"""Bit-exact reference model of Erbachel-GRK on raw fixed-point integers."""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_coeffs  # noqa: E402

# Sizes
OPTIONS = 2048
TILES = 8
BANK_WORDS = 256
STREAMS = 4

# Word limits
WORD_MIN = -(1 << 23)
WORD_MAX = (1 << 23) - 1
MASK24 = (1 << 24) - 1

# Q2.22 constants
ONE_Q222 = 1 << 22
LN2 = 2907270
LOG2E = 6051102

# Clamp limits
SPOT_MIN = 4096
SPOT_MAX = WORD_MAX
VOL_MIN = 1 << 14
VOL_MAX = 1 << 22
RATE_MIN = -(1 << 20)
RATE_MAX = 1 << 20
VST_MIN = 256

# Fraction bits
F_LOG_STRIKE = 20
F_EXPIRY = 18
F_ROOT_EXPIRY = 20
F_HALF_INV_EXPIRY = 15
F_VOL = 20
F_RATE = 22
F_VST = 18
F_RECIP = 12
F_DRIFT = 16
F_KDISC = 6
F_SPOT = 12
F_LOG_SPOT = 20
F_INV_SPOT = 22
F_D = 16

GREEK_NAMES = ("delta", "gamma", "vega", "theta", "vanna")
GREEK_FRAC = (22, 14, 11, 8, 18)

# Record field offsets
RECORD_FIELDS = (
    ("log_strike", 0),
    ("expiry", 24),
    ("root_expiry", 48),
    ("half_inv_expiry", 72),
    ("vol", 96),
    ("rate", 120),
    ("vol_root", 144),
    ("recip", 168),
    ("drift", 192),
    ("disc_strike", 216),
)
REC_LOADED = 240
REC_PUT = 241

# Tick kinds
TICK_SPOT = 0
TICK_VOL = 1
TICK_RATE = 2

# Output word bits
OUT_INDEX = 120
OUT_SAT = 131
OUT_PUT = 136
OUT_FIRST = 137
OUT_LAST = 138
OUT_TAG = 139
OUT_NOT_LOADED = 140

# Interpolation segments
SEGMENTS = 64


def set_segments(n):
    global SEGMENTS
    if n not in gen_coeffs.SEGMENT_CHOICES:
        raise ValueError("SEGMENTS must be 32, 64 or 128")
    SEGMENTS = n


def segment_bits():
    return SEGMENTS.bit_length() - 1


def table(name):
    """Rows of (c2, c1, c0) for the current SEGMENTS"""
    return gen_coeffs.tables(SEGMENTS)[name]


# Primitive operations
def to_signed24(bits):
    bits &= MASK24
    return bits - (1 << 24) if bits & (1 << 23) else bits


def rne(x, s):
    """x / 2^s, ties to even"""
    if s <= 0:
        return x << (-s)
    q = x >> s
    r = x - (q << s)
    half = 1 << (s - 1)
    if r > half or (r == half and (q & 1)):
        q += 1
    return q


def sat24(x):
    """Saturated value and flag"""
    if x > WORD_MAX:
        return WORD_MAX, True
    if x < WORD_MIN:
        return WORD_MIN, True
    return x, False


def mul(a, fa, b, fb, fr):
    return sat24(rne(a * b, fa + fb - fr))


def add(a, fa, b, fb, fr):
    """Both operands are aligned exactly to the finer format before the single
    rounding. We subtract by passing the negated raw value."""
    f = max(fa, fb)
    total = (a << (f - fa)) + (b << (f - fb))
    return sat24(rne(total, f - fr))


def _sat(x):
    return sat24(x)[0]


# Piecewise-quadratic evaluation
def poly_eval(coeffs, index, u16):
    if isinstance(coeffs, str):
        coeffs = table(coeffs)
    c2, c1, c0 = coeffs[index]
    t = _sat(rne(c2 * u16, 16))
    p = _sat(c1 + t)
    v = _sat(rne(p * u16, 16))
    return _sat(c0 + v)


def mantissa_index(m22):
    index_bits = segment_bits()
    index = m22 >> (22 - index_bits)

    # 1, 0 or -1 for 32, 64 or 128 segments
    shift = 22 - index_bits - 16
    if shift >= 0:
        u16 = (m22 >> shift) & 0xFFFF
    else:
        u16 = (m22 << (-shift)) & 0xFFFF
    return index, u16


def normal_index(a):
    """Segment and u16 of |d| in Q8.16, below 8"""
    index_bits = segment_bits()
    rest = 19 - index_bits
    index = a >> rest
    low = a & ((1 << rest) - 1)
    u16 = low << (16 - rest) if rest <= 16 else low >> (rest - 16)
    return index, u16


def _leading_one(x):
    """Leading one position and 22-bit mantissa"""
    p = x.bit_length() - 1
    frac = x - (1 << p)
    m22 = frac << (22 - p) if p <= 22 else frac >> (p - 22)
    return p, m22


# Function units
def log_unit(x, fx):
    """ln x in Q4.20"""
    if x < 1:
        x = 1
    p, m22 = _leading_one(x)
    g = poly_eval(table("log"), *mantissa_index(m22))
    return _sat(rne((p - fx) * LN2 + g, 2))


def recip_unit(x, fx, fy):
    if x < 1:
        x = 1
    p, m22 = _leading_one(x)
    g = poly_eval(table("recip"), *mantissa_index(m22))
    return _sat(rne(g, 22 + p - fx - fy))


def exp_unit(y):
    """exp of Q5.19 in Q18.6"""
    z = y * LOG2E
    k = z >> 41
    m22 = (z >> 19) & ((1 << 22) - 1)
    g = poly_eval(table("exp2"), *mantissa_index(m22))
    return _sat(rne(g, 16 - k))


def _abs_d(d):
    return -d if d < 0 else d


def ncdf(d):
    """N(d) in Q2.22 of Q8.16"""
    a = _abs_d(d)
    if a >= 8 << 16:
        n = ONE_Q222
    else:
        n = poly_eval(table("ncdf"), *normal_index(a))
    return ONE_Q222 - n if d < 0 else n


def npdf(d):
    """n(d) in Q2.22 of Q8.16"""
    a = _abs_d(d)
    if a >= 8 << 16:
        return 0
    return poly_eval(table("npdf"), *normal_index(a))


# Clamps and spot terms
def _clamp(v, low, high):
    # We wrap the value to a signed 24-bit field first, as the hardware sees
    # it. A value already in range is unchanged, a value like 0xFFFFFF is -1.
    v = to_signed24(v)
    return low if v < low else high if v > high else v


def clamp_spot(v):
    return _clamp(v, SPOT_MIN, SPOT_MAX)


def clamp_vol(v):
    return _clamp(v, VOL_MIN, VOL_MAX)


def clamp_rate(v):
    return _clamp(v, RATE_MIN, RATE_MAX)


def spot_terms(s_raw):
    """S, ln S and 1/S after the clamp"""
    s = clamp_spot(s_raw)
    return s, log_unit(s, F_SPOT), recip_unit(s, F_SPOT, F_INV_SPOT)


# Option record
def pack_record(fields, loaded, put):
    word = 0
    for name, offset in RECORD_FIELDS:
        word |= (fields.get(name, 0) & MASK24) << offset
    word |= (1 if loaded else 0) << REC_LOADED
    word |= (1 if put else 0) << REC_PUT
    return word


def unpack_record(word):
    fields = {}
    for name, offset in RECORD_FIELDS:
        fields[name] = to_signed24(word >> offset)
    fields["loaded"] = bool((word >> REC_LOADED) & 1)
    fields["put"] = bool((word >> REC_PUT) & 1)
    return fields


def refresh_terms(log_strike, expiry, root_expiry, vol, rate):
    """vst, recip, drift and kdisc of clamped vol and rate"""
    vst, _ = mul(vol, 20, root_expiry, 20, 18)
    vst = max(vst, VST_MIN)
    recip = recip_unit(vst, 18, 12)
    rt, _ = mul(rate, 22, expiry, 18, 20)
    rtr, _ = mul(rt, 20, recip, 12, 16)
    drift, _ = add(rtr, 16, vst, 19, 16)
    ly, _ = add(log_strike, 20, -rt, 20, 19)
    kdisc = exp_unit(ly)
    return vst, recip, drift, kdisc


def refresh(record, vol=None, rate=None):
    """A vol or rate of None keeps the record's own value. Either way the
    clamped value is written back."""
    fields = unpack_record(record)
    fields["vol"] = clamp_vol(fields["vol"] if vol is None else vol)
    fields["rate"] = clamp_rate(fields["rate"] if rate is None else rate)
    vst, recip, drift, kdisc = refresh_terms(
        fields["log_strike"], fields["expiry"], fields["root_expiry"],
        fields["vol"], fields["rate"])
    fields["vol_root"] = vst
    fields["recip"] = recip
    fields["drift"] = drift
    fields["disc_strike"] = kdisc
    return pack_record(fields, fields["loaded"], fields["put"])


def load_record(staged):
    fields = unpack_record(refresh(staged))
    return pack_record(fields, True, fields["put"])


# Tile
def tile_greeks(spot, record):
    """Greeks and their saturation flags for spot terms (S, ln S, 1/S)"""
    s, ln_s, inv_s = spot
    r = unpack_record(record)
    ln_k = r["log_strike"]
    sqt = r["root_expiry"]
    hit = r["half_inv_expiry"]
    rate = r["rate"]
    vst = r["vol_root"]
    recip = r["recip"]
    drift = r["drift"]
    kdisc = r["disc_strike"]
    put = r["put"]

    # d1 and d2
    x, _ = add(ln_s, 20, -ln_k, 20, 20)
    xr, _ = mul(x, 20, recip, 12, 16)
    d1, _ = add(xr, 16, drift, 16, 16)
    d2, _ = add(d1, 16, -vst, 18, 16)
    nd1_cdf = ncdf(d1)
    nd2_cdf = ncdf(d2)
    nd1 = npdf(d1)

    # Delta
    if put:
        delta, delta_sat = add(nd1_cdf, 22, -ONE_Q222, 22, 22)
    else:
        delta, delta_sat = nd1_cdf, False

    # Vega and gamma
    sn, _ = mul(s, 12, nd1, 22, 13)
    vega, vega_sat = mul(sn, 13, sqt, 20, 11)
    ns, _ = mul(nd1, 22, inv_s, 22, 23)
    gamma, gamma_sat = mul(ns, 23, recip, 12, 14)

    # Theta
    snv, _ = mul(sn, 13, vst, 18, 9)
    t1, _ = mul(snv, 9, hit, 15, 8)
    rk, _ = mul(rate, 22, kdisc, 6, 8)
    nq = ONE_Q222 - nd2_cdf if put else nd2_cdf
    t2, _ = mul(rk, 8, nq, 22, 8)
    if put:
        theta, theta_sat = add(-t1, 8, t2, 8, 8)
    else:
        theta, theta_sat = add(-t1, 8, -t2, 8, 8)

    # Vanna
    nd, _ = mul(nd1, 22, d2, 16, 20)
    nds, _ = mul(nd, 20, sqt, 20, 18)
    vn, _ = mul(nds, 18, recip, 12, 18)
    vanna, vanna_sat = add(-vn, 18, 0, 18, 18)

    return ([delta, gamma, vega, theta, vanna],
            [delta_sat, gamma_sat, vega_sat, theta_sat, vanna_sat])


def greek_change(new, prior, index_of_greek):
    f = GREEK_FRAC[index_of_greek]
    return add(new, f, -prior, f, f)


# Prior, output and tick words
def pack_prior(greeks):
    word = 0
    for i, g in enumerate(greeks):
        word |= (g & MASK24) << (24 * i)
    return word


def unpack_prior(word):
    return [to_signed24(word >> (24 * i)) for i in range(5)]


def pack_output(index, changes, sat_flags, put, first, last, tag, not_loaded):
    word = 0
    for i, c in enumerate(changes):
        word |= (c & MASK24) << (24 * i)
    word |= (index & 0x7FF) << OUT_INDEX
    for i, flag in enumerate(sat_flags):
        word |= (1 if flag else 0) << (OUT_SAT + i)
    word |= (1 if put else 0) << OUT_PUT
    word |= (1 if first else 0) << OUT_FIRST
    word |= (1 if last else 0) << OUT_LAST
    word |= (tag & 1) << OUT_TAG
    word |= (1 if not_loaded else 0) << OUT_NOT_LOADED
    return word


def unpack_output(word):
    return {
        "changes": [to_signed24(word >> (24 * i)) for i in range(5)],
        "index": (word >> OUT_INDEX) & 0x7FF,
        "sat": [bool((word >> (OUT_SAT + i)) & 1) for i in range(5)],
        "put": bool((word >> OUT_PUT) & 1),
        "first": bool((word >> OUT_FIRST) & 1),
        "last": bool((word >> OUT_LAST) & 1),
        "tag": (word >> OUT_TAG) & 1,
        "not_loaded": bool((word >> OUT_NOT_LOADED) & 1),
    }


def pack_tick(kind, index, value):
    return ((kind & 3) << 62) | ((index & 0x7FF) << 32) | (value & MASK24)


def unpack_tick(word):
    return (word >> 62) & 3, (word >> 32) & 0x7FF, to_signed24(word)


# Host software
def _host_round(value, frac):
    # Python rounds a float half to even, like the host. We saturate values
    # beyond the format so the field stays 24 bits.
    return _sat(round(value * (1 << frac)))


def host_fields(strike, expiry_years, vol, rate, put):
    """Staged record of a load in double precision. We round vol and rate
    but leave their clamp to the load's refresh."""
    import math
    t = float(expiry_years)
    fields = {
        "log_strike": _host_round(math.log(strike), F_LOG_STRIKE),
        "expiry": _host_round(t, F_EXPIRY),
        "root_expiry": _host_round(math.sqrt(t), F_ROOT_EXPIRY),
        "half_inv_expiry": _host_round(1.0 / (2.0 * t), F_HALF_INV_EXPIRY),
        "vol": _host_round(vol, F_VOL),
        "rate": _host_round(rate, F_RATE),
    }
    return pack_record(fields, False, put)


# Architectural state
def option_place(o):
    """Tile and address"""
    return o // BANK_WORDS, o % BANK_WORDS


def option_slot(o):
    """Stream and cycle offset in a walk"""
    t, k = option_place(o)
    return t // 2, 4 * k + 2 * (t % 2)


class Chain:
    """Ticks and loads take effect at once, as if their refresh had already
    written back."""

    def __init__(self):
        self.records = [0] * OPTIONS
        self.priors = [0] * OPTIONS

    def loaded(self, index):
        return bool((self.records[index] >> REC_LOADED) & 1)

    def load(self, index, staged_record):
        self.records[index] = load_record(staged_record)
        self.priors[index] = 0

    def tick_vol(self, index, v):
        self.records[index] = refresh(self.records[index], vol=v)

    def tick_rate(self, index, r):
        self.records[index] = refresh(self.records[index], rate=r)

    def tick(self, word):
        kind, index, value = unpack_tick(word)
        if kind == TICK_VOL:
            self.tick_vol(index, value)
        elif kind == TICK_RATE:
            self.tick_rate(index, value)

    def clear(self):
        # Priors stay. Only a load clears an option's prior.
        self.records = [0] * OPTIONS

    def read_back(self, index):
        return self.records[index]

    def walk(self, spot_raw, tag):
        """Words of one walk as (stream, cycle offset, word), in output order"""
        spot = spot_terms(spot_raw)
        out = []
        for k in range(BANK_WORDS):
            for parity in (0, 1):
                for stream in range(STREAMS):
                    t = 2 * stream + parity
                    o = BANK_WORDS * t + k
                    word = self._option_word(o, spot, tag)
                    if word is not None:
                        out.append((stream, 4 * k + 2 * parity, word))
        return out

    def _option_word(self, o, spot, tag):
        record = self.records[o]
        put = bool((record >> REC_PUT) & 1)
        first = o == 0
        last = o == OPTIONS - 1

        # Unloaded options give no word, except the first and last
        if not self.loaded(o):
            if first or last:
                return pack_output(o, [0] * 5, [False] * 5, put, first, last,
                                   tag, True)
            return None

        greeks, greek_sat = tile_greeks(spot, record)
        prior = unpack_prior(self.priors[o])
        changes = []
        flags = []
        for i in range(5):
            c, c_sat = greek_change(greeks[i], prior[i], i)
            changes.append(c)
            flags.append(greek_sat[i] or c_sat)
        self.priors[o] = pack_prior(greeks)
        return pack_output(o, changes, flags, put, first, last, tag, False)
