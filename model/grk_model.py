"""Bit-exact reference model of Erbachel-GRK (doc/spec.rst).

Every value is a raw integer: a Qi.f value v is held as v * 2^f, a signed
24-bit two's-complement number unless stated. The arithmetic is plain Python
integers; floating point appears only in host_fields(), which stands in for
host software, and in the coefficient generator (model/gen_coeffs.py).

Use:

    import sys; sys.path.insert(0, 'model')
    import grk_model as m
    chain = m.Chain()
    chain.load(0, m.host_fields(100.0, 1.0, 0.2, 0.05, put=False))
    words = chain.walk(100 << 12, tag=1)
"""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_coeffs  # noqa: E402  (same directory)

# ---------------------------------------------------------------------------
# Constants (rtl/grk_pkg.sv and doc/spec.rst)
# ---------------------------------------------------------------------------

OPTIONS = 2048
TILES = 8
BANK_WORDS = 256
STREAMS = 4

WORD_MIN = -(1 << 23)
WORD_MAX = (1 << 23) - 1
MASK24 = (1 << 24) - 1

ONE_Q222 = 1 << 22
LN2 = 2907270           # ln 2 in Q2.22
LOG2E = 6051102         # log2 e in Q2.22

# Clamps, raw
SPOT_MIN = 4096
SPOT_MAX = WORD_MAX
VOL_MIN = 1 << 14
VOL_MAX = 1 << 22
RATE_MIN = -(1 << 20)
RATE_MAX = 1 << 20
VST_MIN = 256

# Fraction bits of the record fields and the Greeks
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

# Record layout: name -> bit offset of the 24-bit field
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

# Tick word
TICK_SPOT = 0
TICK_VOL = 1
TICK_RATE = 2

# Output word
OUT_INDEX = 120
OUT_SAT = 131
OUT_PUT = 136
OUT_FIRST = 137
OUT_LAST = 138
OUT_TAG = 139
OUT_NOT_LOADED = 140

# ---------------------------------------------------------------------------
# Interpolation segments
# ---------------------------------------------------------------------------

SEGMENTS = 64


def set_segments(n):
    """Select 32, 64 or 128 segments per function table."""
    global SEGMENTS
    if n not in gen_coeffs.SEGMENT_CHOICES:
        raise ValueError("SEGMENTS must be 32, 64 or 128")
    SEGMENTS = n


def segment_bits():
    return SEGMENTS.bit_length() - 1


def table(name):
    """Current coefficient table: list of (c2, c1, c0) raw Q2.22."""
    return gen_coeffs.tables(SEGMENTS)[name]


# ---------------------------------------------------------------------------
# Primitive operations
# ---------------------------------------------------------------------------

def to_signed24(bits):
    """Interpret the low 24 bits of an integer as two's complement."""
    bits &= MASK24
    return bits - (1 << 24) if bits & (1 << 23) else bits


def rne(x, s):
    """x / 2^s rounded to nearest, ties to even (s > 0); x * 2^-s (s <= 0)."""
    if s <= 0:
        return x << (-s)
    q = x >> s                   # floor
    r = x - (q << s)             # 0 <= r < 2^s
    half = 1 << (s - 1)
    if r > half or (r == half and (q & 1)):
        q += 1
    return q


def sat24(x):
    """Saturate to [-2^23, 2^23 - 1]. Returns (value, saturated)."""
    if x > WORD_MAX:
        return WORD_MAX, True
    if x < WORD_MIN:
        return WORD_MIN, True
    return x, False


def mul(a, fa, b, fb, fr):
    """sat(rne(a * b, fa + fb - fr)). Returns (value, saturated)."""
    return sat24(rne(a * b, fa + fb - fr))


def add(a, fa, b, fb, fr):
    """Align a and b exactly to max(fa, fb) fraction bits, add, round to fr
    fraction bits and saturate. Returns (value, saturated). A subtraction is
    add() of the negated raw value."""
    f = max(fa, fb)
    total = (a << (f - fa)) + (b << (f - fb))
    return sat24(rne(total, f - fr))


def _sat(x):
    return sat24(x)[0]


# ---------------------------------------------------------------------------
# Piecewise-quadratic evaluation and the function units
# ---------------------------------------------------------------------------

def poly_eval(coeffs, index, u16):
    """Evaluate segment `index` of a table at u = u16 / 2^16 (spec steps 1-4).
    coeffs is a table (list of (c2, c1, c0)) or a table name."""
    if isinstance(coeffs, str):
        coeffs = table(coeffs)
    c2, c1, c0 = coeffs[index]
    t = _sat(rne(c2 * u16, 16))
    p = _sat(c1 + t)
    v = _sat(rne(p * u16, 16))
    return _sat(c0 + v)


def mantissa_index(m22):
    """Segment index and u16 of a 22-bit mantissa fraction."""
    sb = segment_bits()
    index = m22 >> (22 - sb)
    shift = 22 - sb - 16            # 1, 0 or -1 for 32, 64, 128 segments
    if shift >= 0:
        u16 = (m22 >> shift) & 0xFFFF
    else:
        u16 = (m22 << (-shift)) & 0xFFFF
    return index, u16


def normal_index(a):
    """Segment index and u16 of a = |d| (raw Q8.16, a < 8 * 2^16)."""
    sb = segment_bits()
    rest = 19 - sb                  # bits left below the index
    index = a >> rest
    low = a & ((1 << rest) - 1)
    u16 = low << (16 - rest) if rest <= 16 else low >> (rest - 16)
    return index, u16


def _leading_one(x):
    """Position p of the leading one and m22 = (x - 2^p) << (22 - p)."""
    p = x.bit_length() - 1
    frac = x - (1 << p)
    m22 = frac << (22 - p) if p <= 22 else frac >> (p - 22)
    return p, m22


def log_unit(x, fx):
    """ln x in Q4.20 for a raw input x with fx fraction bits."""
    if x < 1:
        x = 1
    p, m22 = _leading_one(x)
    g = poly_eval(table("log"), *mantissa_index(m22))
    return _sat(rne((p - fx) * LN2 + g, 2))


def recip_unit(x, fx, fy):
    """1/x with fy fraction bits for a raw input x with fx fraction bits."""
    if x < 1:
        x = 1
    p, m22 = _leading_one(x)
    g = poly_eval(table("recip"), *mantissa_index(m22))
    return _sat(rne(g, 22 + p - fx - fy))


def exp_unit(y):
    """exp(y) in Q18.6 for y in Q5.19."""
    z = y * LOG2E                   # 41 fraction bits
    k = z >> 41                     # floor
    m22 = (z >> 19) & ((1 << 22) - 1)
    g = poly_eval(table("exp2"), *mantissa_index(m22))
    return _sat(rne(g, 16 - k))


def _abs_d(d):
    return -d if d < 0 else d


def ncdf(d):
    """N(d) in Q2.22 for d in Q8.16."""
    a = _abs_d(d)
    if a >= 8 << 16:
        n = ONE_Q222
    else:
        n = poly_eval(table("ncdf"), *normal_index(a))
    return ONE_Q222 - n if d < 0 else n


def npdf(d):
    """n(d) in Q2.22 for d in Q8.16."""
    a = _abs_d(d)
    if a >= 8 << 16:
        return 0
    return poly_eval(table("npdf"), *normal_index(a))


# ---------------------------------------------------------------------------
# Clamps and spot terms
# ---------------------------------------------------------------------------

def _clamp(v, lo, hi):
    # The hardware sees a 24-bit two's-complement field, so the value is
    # taken modulo 2^24 as signed first (a signed int in range is unchanged).
    v = to_signed24(v)
    return lo if v < lo else hi if v > hi else v


def clamp_spot(v):
    """Spot tick value (24-bit signed raw Q12.12) to [4096, 2^23 - 1]."""
    return _clamp(v, SPOT_MIN, SPOT_MAX)


def clamp_vol(v):
    """Volatility (24-bit signed raw Q4.20) to [2^14, 2^22]."""
    return _clamp(v, VOL_MIN, VOL_MAX)


def clamp_rate(v):
    """Rate (24-bit signed raw Q2.22) to [-2^20, 2^20]."""
    return _clamp(v, RATE_MIN, RATE_MAX)


def spot_terms(s_raw):
    """(S, ln S, 1/S) of a spot tick value, after the clamp."""
    s = clamp_spot(s_raw)
    return s, log_unit(s, F_SPOT), recip_unit(s, F_SPOT, F_INV_SPOT)


# ---------------------------------------------------------------------------
# Option record
# ---------------------------------------------------------------------------

def pack_record(fields, loaded, put):
    """256-bit record from a dict of raw field values (missing fields are 0)."""
    word = 0
    for name, offset in RECORD_FIELDS:
        word |= (fields.get(name, 0) & MASK24) << offset
    word |= (1 if loaded else 0) << REC_LOADED
    word |= (1 if put else 0) << REC_PUT
    return word


def unpack_record(word):
    """Dict of signed raw fields plus the loaded and put flags (bools)."""
    fields = {}
    for name, offset in RECORD_FIELDS:
        fields[name] = to_signed24(word >> offset)
    fields["loaded"] = bool((word >> REC_LOADED) & 1)
    fields["put"] = bool((word >> REC_PUT) & 1)
    return fields


def refresh_terms(log_strike, expiry, root_expiry, vol, rate):
    """Refresh steps 1-7 on clamped vol and rate.
    Returns (vst, recip, drift, kdisc)."""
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
    """Record after a refresh. vol or rate None keeps the record's own value.
    Both are clamped and the clamped values written back; loaded and put are
    kept."""
    f = unpack_record(record)
    f["vol"] = clamp_vol(f["vol"] if vol is None else vol)
    f["rate"] = clamp_rate(f["rate"] if rate is None else rate)
    vst, recip, drift, kdisc = refresh_terms(
        f["log_strike"], f["expiry"], f["root_expiry"], f["vol"], f["rate"])
    f["vol_root"] = vst
    f["recip"] = recip
    f["drift"] = drift
    f["disc_strike"] = kdisc
    return pack_record(f, f["loaded"], f["put"])


def load_record(staged):
    """Record written by a load: the refresh of the staged record, loaded set,
    put from the staged record."""
    f = unpack_record(refresh(staged))
    return pack_record(f, True, f["put"])


# ---------------------------------------------------------------------------
# Tile
# ---------------------------------------------------------------------------

def tile_greeks(spot, record):
    """Greeks of one option (tile steps 1-20).
    spot is (S, ln S, 1/S). Returns ([delta, gamma, vega, theta, vanna],
    [5 saturation flags])."""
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

    x, _ = add(ln_s, 20, -ln_k, 20, 20)                     # 1
    xr, _ = mul(x, 20, recip, 12, 16)                       # 2
    d1, _ = add(xr, 16, drift, 16, 16)                      # 3
    d2, _ = add(d1, 16, -vst, 18, 16)                       # 4
    nd1_cdf = ncdf(d1)                                      # 5
    nd2_cdf = ncdf(d2)
    nd1 = npdf(d1)
    if put:                                                 # 6
        delta, delta_sat = add(nd1_cdf, 22, -ONE_Q222, 22, 22)
    else:
        delta, delta_sat = nd1_cdf, False
    sn, _ = mul(s, 12, nd1, 22, 13)                         # 7
    vega, vega_sat = mul(sn, 13, sqt, 20, 11)               # 8
    ns, _ = mul(nd1, 22, inv_s, 22, 23)                     # 9
    gamma, gamma_sat = mul(ns, 23, recip, 12, 14)           # 10
    snv, _ = mul(sn, 13, vst, 18, 9)                        # 11
    t1, _ = mul(snv, 9, hit, 15, 8)                         # 12
    rk, _ = mul(rate, 22, kdisc, 6, 8)                      # 13
    nq = ONE_Q222 - nd2_cdf if put else nd2_cdf             # 14
    t2, _ = mul(rk, 8, nq, 22, 8)                           # 15
    if put:                                                 # 16
        theta, theta_sat = add(-t1, 8, t2, 8, 8)
    else:
        theta, theta_sat = add(-t1, 8, -t2, 8, 8)
    nd, _ = mul(nd1, 22, d2, 16, 20)                        # 17
    nds, _ = mul(nd, 20, sqt, 20, 18)                       # 18
    vn, _ = mul(nds, 18, recip, 12, 18)                     # 19
    vanna, vanna_sat = add(-vn, 18, 0, 18, 18)              # 20

    return ([delta, gamma, vega, theta, vanna],
            [delta_sat, gamma_sat, vega_sat, theta_sat, vanna_sat])


def greek_change(new, prior, index_of_greek):
    """add(new, f, -prior, f, f) in the Greek's own format."""
    f = GREEK_FRAC[index_of_greek]
    return add(new, f, -prior, f, f)


# ---------------------------------------------------------------------------
# Prior, output and tick words
# ---------------------------------------------------------------------------

def pack_prior(greeks):
    word = 0
    for i, g in enumerate(greeks):
        word |= (g & MASK24) << (24 * i)
    return word


def unpack_prior(word):
    return [to_signed24(word >> (24 * i)) for i in range(5)]


def pack_output(index, changes, sat_flags, put, first, last, tag, not_loaded):
    """144-bit output word. Saturation flag of delta in bit 131, ... vanna in
    bit 135 (the same order as the changes)."""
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
    """64-bit tick word: kind in 63:62, index in 42:32, value in 23:0."""
    return ((kind & 3) << 62) | ((index & 0x7FF) << 32) | (value & MASK24)


def unpack_tick(word):
    """(kind, index, signed value) of a tick word."""
    return (word >> 62) & 3, (word >> 32) & 0x7FF, to_signed24(word)


# ---------------------------------------------------------------------------
# Host helper (floating point, stands in for host software)
# ---------------------------------------------------------------------------

def _host_round(value, frac):
    # Python round() of a float is half-even. Values beyond the format are
    # saturated so the field stays 24 bits.
    return _sat(round(value * (1 << frac)))


def host_fields(strike, expiry_years, vol, rate, put):
    """Staged record for a load, as host software would compute it: ln K,
    T, sqrt(T) and 1/(2T) in double precision, each rounded half-even to its
    format. vol and rate are rounded too; the load's refresh clamps them.
    The derived fields and the loaded flag are zero."""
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


# ---------------------------------------------------------------------------
# Architectural state
# ---------------------------------------------------------------------------

def option_place(o):
    """(tile, address) of option o."""
    return o // BANK_WORDS, o % BANK_WORDS


def option_slot(o):
    """(stream, cycle offset from the walk's first word) of option o."""
    t, k = option_place(o)
    return t // 2, 4 * k + 2 * (t % 2)


class Chain:
    """Records, priors and loaded flags of the 2,048 options. Ticks and loads
    are applied as completed refreshes (the state after the write-back)."""

    def __init__(self):
        self.records = [0] * OPTIONS
        self.priors = [0] * OPTIONS

    def loaded(self, index):
        return bool((self.records[index] >> REC_LOADED) & 1)

    def load(self, index, staged_record):
        """Load command: refreshed staged record, loaded set, prior cleared."""
        self.records[index] = load_record(staged_record)
        self.priors[index] = 0

    def tick_vol(self, index, v):
        self.records[index] = refresh(self.records[index], vol=v)

    def tick_rate(self, index, r):
        self.records[index] = refresh(self.records[index], rate=r)

    def tick(self, word):
        """Apply a vol or rate tick word; spot and ignored kinds do nothing."""
        kind, index, value = unpack_tick(word)
        if kind == TICK_VOL:
            self.tick_vol(index, value)
        elif kind == TICK_RATE:
            self.tick_rate(index, value)

    def clear(self):
        """Clear command: every record zero, loaded clear. Priors are kept
        (a load clears an option's prior)."""
        self.records = [0] * OPTIONS

    def read_back(self, index):
        return self.records[index]

    def walk(self, spot_raw, tag):
        """One walk with spot tick value spot_raw. Returns the output words as
        (stream, cycle_offset, word) in output order, and updates the priors
        of the loaded options."""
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
