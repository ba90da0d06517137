"""Checks of the reference model and the coefficient generator."""

import math
import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import gen_coeffs  # noqa: E402
import grk_model as m  # noqa: E402


# Double-precision Black-Scholes
def phi(x):
    return math.exp(-0.5 * x * x) / math.sqrt(2.0 * math.pi)


def cdf(x):
    return 0.5 * math.erfc(-x / math.sqrt(2.0))


def black_scholes(S, K, T, v, r, put):
    """Greeks with theta per year"""
    sq = math.sqrt(T)
    d1 = (math.log(S / K) + (r + 0.5 * v * v) * T) / (v * sq)
    d2 = d1 - v * sq
    delta = cdf(d1) - (1.0 if put else 0.0)
    gamma = phi(d1) / (S * v * sq)
    vega = S * phi(d1) * sq
    carry = r * K * math.exp(-r * T)
    if put:
        theta = -S * phi(d1) * v / (2.0 * sq) + carry * cdf(-d2)
    else:
        theta = -S * phi(d1) * v / (2.0 * sq) - carry * cdf(d2)
    vanna = -phi(d1) * d2 / v
    return [delta, gamma, vega, theta, vanna]


# Error budget for 64 segments
def half(f):
    """Half a step of f fraction bits"""
    return 2.0 ** -(f + 1)


def table_error(d3_max, width):
    # Quadratic through three equally spaced points, plus three coefficient
    # roundings and two evaluation roundings.
    return d3_max * width ** 3 / (72.0 * math.sqrt(3.0)) + 5 * half(22)


SEGMENTS = 64

# Largest third derivatives of ln(1 + f), 1/(1 + f), 2^f, N and phi
E_LN = table_error(2.0, 1.0 / SEGMENTS)
E_RC = table_error(6.0, 1.0 / SEGMENTS)
E_EX = table_error(2 * math.log(2) ** 3, 1.0 / SEGMENTS)
E_N = table_error(phi(0.0), 8.0 / SEGMENTS)
E_PHI = table_error(max(abs(3 * x - x ** 3) * phi(x)
                        for x in [i / 1000.0 for i in range(8001)]),
                    8.0 / SEGMENTS)


def phi_max(d, e):
    """Largest phi over d +- e"""
    a = max(0.0, abs(d) - e)
    return phi(a)


def dphi_max(d, e):
    """Largest |x| phi(x) over d +- e"""
    low = max(0.0, abs(d) - e)
    high = abs(d) + e
    if low <= 1.0 <= high:
        return phi(1.0)
    return max(low * phi(low), high * phi(high))


def input_error(value, frac):
    """Rounding error of a host or feed value"""
    return abs(round(value * 2 ** frac) / 2.0 ** frac - value)


def table_n_error(d, e):
    """Table error below |d| = 8, clamp error beyond"""
    return E_N if abs(d) - e < 8.0 else 0.5 * math.erfc(8.0 / math.sqrt(2.0))


def table_phi_error(d, e):
    """Table error below |d| = 8, clamp error beyond"""
    return E_PHI if abs(d) - e < 8.0 else phi(8.0)


def error_budget(S, K, T, v, r, put):
    """First-order bound on the model's error for each Greek. We take the
    input roundings at their actual size and every internal rounding at half
    a step, and propagate both through the sensitivities."""
    sq = math.sqrt(T)
    vst = v * sq
    recip = 1.0 / vst
    x = math.log(S / K)
    rt = r * T
    d1 = (x + rt) / vst + 0.5 * vst
    d2 = d1 - vst
    kd = K * math.exp(-rt)
    e_lnk = input_error(math.log(K), 20)
    e_t = input_error(T, 18)
    e_sq = input_error(sq, 20)
    e_hit = input_error(1 / (2 * T), 15)
    e_v = input_error(v, 20)
    e_r = input_error(r, 22)

    # Spot terms
    e_s_rel = input_error(S, 12) / S
    # The LN2 error counts up to 11 times in ln S.
    e_lns = e_s_rel + 11 * half(22) + E_LN + half(20)
    # The table value is at least 1/2, so its relative error is at most
    # twice its absolute error.
    e_inv_s = (e_s_rel + 2 * E_RC) / S + half(22)
    e_x = e_lns + e_lnk

    # Refresh terms
    e_vst = half(18) + e_v * sq + v * e_sq
    e_recip = recip * (e_vst / vst + 2 * E_RC) + half(12)
    e_rt = half(20) + abs(r) * e_t + T * e_r
    e_drift = (abs(rt) * e_recip + e_rt * recip + half(16)
               + 0.5 * e_vst + half(16))
    e_d1 = abs(x) * e_recip + e_x * recip + half(16) + e_drift + half(16)
    e_d2 = e_d1 + e_vst + half(16)

    # Discounted strike
    ly = math.log(K) - rt
    # The exponential adds the LOG2E error and the 22-bit truncation of z.
    e_kd = (kd * (e_lnk + e_rt + half(19) + math.log(2) * abs(ly) * half(22)
                  + E_EX + math.log(2) * 2.0 ** -22)
            + half(6))

    # Greeks
    p1 = phi_max(d1, e_d1)
    p2 = phi_max(d2, e_d2)
    e_nd1 = table_phi_error(d1, e_d1) + dphi_max(d1, e_d1) * e_d1

    delta = p1 * e_d1 + table_n_error(d1, e_d1) + half(22)

    e_ns = e_nd1 / S + p1 * e_inv_s + half(23)
    gamma = e_ns * recip + (p1 / S) * e_recip + half(14)

    e_sn = S * e_nd1 + p1 * S * e_s_rel + half(13)
    vega = e_sn * sq + S * p1 * e_sq + half(11)

    e_snv = e_sn * vst + S * p1 * e_vst + half(9)
    e_t1 = e_snv / (2 * T) + S * p1 * vst * e_hit + half(8)
    e_rk = abs(r) * e_kd + kd * e_r + half(8)
    e_t2 = e_rk + abs(r) * kd * (table_n_error(d2, e_d2) + p2 * e_d2) + half(8)
    theta = e_t1 + e_t2

    nd = p1 * (abs(d2) + e_d2)
    e_nd = e_nd1 * (abs(d2) + e_d2) + p1 * e_d2 + half(20)
    e_nds = e_nd * sq + nd * e_sq + half(18)
    vanna = e_nds * recip + nd * sq * e_recip + half(18)

    return [delta, gamma, vega, theta, vanna]


def model_greeks(S, K, T, v, r, put):
    record = m.load_record(m.host_fields(K, T, v, r, put))
    spot = m.spot_terms(round(S * 4096))
    raw, sat = m.tile_greeks(spot, record)
    values = [g / 2.0 ** f for g, f in zip(raw, m.GREEK_FRAC)]
    return values, sat


def check_against_black_scholes(S, K, T, v, r, put):
    got, sat = model_greeks(S, K, T, v, r, put)
    want = black_scholes(S, K, T, v, r, put)
    budget = error_budget(S, K, T, v, r, put)
    for i, name in enumerate(m.GREEK_NAMES):
        # We scale the budget by 1.25 for the second-order terms and add
        # one step of the Greek's format.
        tolerance = 1.25 * budget[i] + 2.0 ** -m.GREEK_FRAC[i]
        assert abs(got[i] - want[i]) <= tolerance, (
            "%s S=%g K=%g T=%g vol=%g r=%g put=%s: model %.9g, "
            "Black-Scholes %.9g, tolerance %.3g"
            % (name, S, K, T, v, r, put, got[i], want[i], tolerance))
    assert not any(sat), "saturation inside the supported ranges"


ORDINARY = [(80.0 + 0.25 * i, 100.0, 1.0, 0.2, r, put)
            for i in range(161)
            for r in (0.0, 0.05, -0.02)
            for put in (False, True)]

# Corners of the supported ranges
CORNERS = [
    (S, K, T, v, r, put)
    for S in (1.0, 2047.99976)
    for K in (1.0, 2047.0)
    for T in (1.0 / 256, 16.0)
    for v in (1.0 / 64, 4.0)
    for r in (-0.25, 0.25)
    for put in (False, True)
] + [
    (1000.0, 1000.0, 1.0 / 256, 4.0, 0.1, False),
    (2047.0, 2047.0, 1.0 / 256, 1.0 / 64, 0.25, False),
    (1.0, 1.0, 1.0 / 256, 1.0 / 64, -0.25, True),
    (1500.0, 2047.0, 16.0, 1.0 / 64, -0.25, True),
    (60.0, 50.0, 0.5, 0.35, 0.03, True),
    (3.0, 2.5, 2.0, 1.0, 0.1, False),
]


def test_black_scholes_ordinary():
    for case in ORDINARY:
        check_against_black_scholes(*case)


def test_black_scholes_ordinary_budget_is_tight():
    # A loose budget would pass anything, so we check that an ordinary
    # option keeps it to a few hundred steps of delta.
    budget = error_budget(100.0, 100.0, 1.0, 0.2, 0.05, False)
    assert budget[0] < 5e-5      # delta
    assert budget[1] < 5e-5      # gamma, step 6.1e-5
    assert budget[2] < 5e-3      # vega
    assert budget[3] < 1e-2      # theta, step 3.9e-3
    assert budget[4] < 5e-4      # vanna


@pytest.mark.parametrize("case", CORNERS)
def test_black_scholes_corners(case):
    check_against_black_scholes(*case)


# Primitive operations
def test_rne_ties_to_even():
    assert m.rne(1, 1) == 0         # 0.5 -> 0
    assert m.rne(3, 1) == 2         # 1.5 -> 2
    assert m.rne(5, 1) == 2         # 2.5 -> 2
    assert m.rne(7, 1) == 4         # 3.5 -> 4
    assert m.rne(-1, 1) == 0        # -0.5 -> 0
    assert m.rne(-3, 1) == -2       # -1.5 -> -2
    assert m.rne(-5, 1) == -2       # -2.5 -> -2
    assert m.rne(6, 2) == 2         # 1.5 -> 2
    assert m.rne(10, 2) == 2        # 2.5 -> 2
    assert m.rne(-10, 2) == -2      # -2.5 -> -2
    assert m.rne(5, 2) == 1         # 1.25 -> 1
    assert m.rne(7, 2) == 2         # 1.75 -> 2
    assert m.rne(-7, 2) == -2       # -1.75 -> -2
    assert m.rne(-9, 3) == -1       # -1.125 -> -1
    assert m.rne(3, 0) == 3
    assert m.rne(3, -2) == 12
    assert m.rne(-3, -2) == -12


def test_add_saturates():
    top = (1 << 23) - 1
    bottom = -(1 << 23)
    assert m.add(top, 8, 1, 8, 8) == (top, True)
    assert m.add(top, 8, 0, 8, 8) == (top, False)
    assert m.add(bottom, 8, -1, 8, 8) == (bottom, True)
    assert m.add(bottom, 8, 0, 8, 8) == (bottom, False)

    # Negating -2^23 gives 2^23 before saturation
    assert m.add(0, 8, -bottom, 8, 8) == (top, True)
    assert m.add(-1, 8, -bottom, 8, 8) == (top, False)

    # 1.0 in Q2.22 plus 1.0 in Q8.16
    assert m.add(1 << 22, 22, 1 << 16, 16, 16) == (2 << 16, False)

    # Overflow from widening
    assert m.add(1 << 20, 16, 0, 16, 20) == (top, True)

    # We round before saturating, so 2^23 - 0.5 goes to 2^23 and saturates.
    assert m.add(2 * top + 1, 1, 0, 1, 0) == (top, True)
    assert m.add(2 * top, 1, 1, 1, 0) == (top, True)


def test_mul_saturates():
    top = (1 << 23) - 1
    bottom = -(1 << 23)
    assert m.mul(1 << 22, 22, 1 << 22, 22, 22) == (1 << 22, False)
    assert m.mul(top, 22, top, 22, 22) == (top, True)
    assert m.mul(top, 22, -top, 22, 22) == (bottom, True)
    assert m.mul(bottom, 22, bottom, 22, 22) == (top, True)
    assert m.mul(bottom, 22, 1 << 22, 22, 22) == (bottom, False)
    assert m.mul(3, 0, 1, 1, 0) == (2, False)       # 1.5 -> 2
    assert m.mul(5, 0, 1, 1, 0) == (2, False)       # 2.5 -> 2
    assert m.mul(-3, 0, 1, 1, 0) == (-2, False)     # -1.5 -> -2


def test_sat24():
    assert m.sat24(1 << 23) == ((1 << 23) - 1, True)
    assert m.sat24((1 << 23) - 1) == ((1 << 23) - 1, False)
    assert m.sat24(-(1 << 23)) == (-(1 << 23), False)
    assert m.sat24(-(1 << 23) - 1) == (-(1 << 23), True)


# Function units
def test_function_units_exact_points():
    # Exact segment ends
    assert m.log_unit(1 << 12, 12) == 0

    # ln 2 is LN2 / 4 = 726817.5, rounded to even
    assert m.log_unit(2 << 12, 12) == 726818
    assert m.recip_unit(1 << 12, 12, 22) == 1 << 22
    assert m.recip_unit(2 << 12, 12, 22) == 1 << 21
    assert m.exp_unit(0) == 64
    assert m.ncdf(0) == 1 << 21
    assert m.ncdf(8 << 16) == 1 << 22
    assert m.ncdf(-(8 << 16)) == 0
    assert m.npdf(8 << 16) == 0
    assert m.npdf(-(1 << 16)) == m.npdf(1 << 16)

    # Inputs below raw 1
    assert m.log_unit(0, 0) == 0
    assert m.recip_unit(-5, 0, 0) == 1


def test_function_units_accuracy():
    for s_raw in range(4096, 1 << 23, 9973):
        s = s_raw / 4096.0
        assert abs(m.log_unit(s_raw, 12) / 2 ** 20 - math.log(s)) < 3e-6
        assert abs(m.recip_unit(s_raw, 12, 22) / 2 ** 22 - 1 / s) < 1e-6
    for y_raw in range(-(1 << 23), 1 << 23, 7919):
        y = y_raw / 2.0 ** 19
        want = math.exp(y)
        if want < 2 ** 17:
            assert abs(m.exp_unit(y_raw) / 64.0 - want) <= 0.5 / 64 + want * 1e-6
    for d_raw in range(-(9 << 16), 9 << 16, 611):
        d = d_raw / 65536.0
        assert abs(m.ncdf(d_raw) / 2 ** 22 - cdf(d)) < E_N + 1e-7
        assert abs(m.npdf(d_raw) / 2 ** 22 - phi(d)) < E_PHI + 1e-7


def test_index_and_fraction():
    m.set_segments(64)
    assert m.mantissa_index((1 << 22) - 1) == (63, 0xFFFF)
    assert m.normal_index((8 << 16) - 1) == (63, 0xFFF8)
    try:
        m.set_segments(128)
        assert m.mantissa_index((1 << 22) - 1) == (127, 0xFFFE)
        assert m.normal_index((8 << 16) - 1) == (127, 0xFFF0)
        m.set_segments(32)
        assert m.mantissa_index((1 << 22) - 1) == (31, 0xFFFF)
        assert m.normal_index((8 << 16) - 1) == (31, 0xFFFC)
    finally:
        m.set_segments(64)


# Coefficient generator
def test_generator_deterministic(tmp_path):
    outputs = []
    for n in range(2):
        path = tmp_path / ("coeff%d.sv" % n)
        subprocess.run([sys.executable, os.path.join(ROOT, "model", "gen_coeffs.py"),
                        "--sv", str(path)], check=True)
        outputs.append(path.read_bytes())
    assert outputs[0] == outputs[1]
    with open(os.path.join(ROOT, "rtl", "grk_coeff_pkg.sv"), "rb") as fh:
        assert fh.read() == outputs[0], "rtl/grk_coeff_pkg.sv is stale"
    assert outputs[0].startswith(
        b"// Generated by `python3 model/gen_coeffs.py --sv rtl/grk_coeff_pkg.sv`")


def test_generator_matches_formulas():
    # Segment 0 of each table
    t = gen_coeffs.tables(64)
    assert t["log"][0][2] == 0
    assert t["recip"][0][2] == 1 << 22
    assert t["exp2"][0][2] == 1 << 22
    assert t["ncdf"][0][2] == 1 << 21
    assert t["npdf"][0][2] == round(phi(0.0) * 2 ** 22)

    # Quadratic of the first log segment
    y0, ym, y1 = 0.0, math.log1p(0.5 / 64), math.log1p(1 / 64)
    assert t["log"][0][1] == round((4 * ym - 3 * y0 - y1) * 2 ** 22)
    assert t["log"][0][0] == round((2 * y0 - 4 * ym + 2 * y1) * 2 ** 22)

    # Table sizes and ranges
    for segments in (32, 64, 128):
        for rows in gen_coeffs.tables(segments).values():
            assert len(rows) == segments
            for row in rows:
                for c in row:
                    assert -(1 << 23) <= c < (1 << 23)


# Records, refresh, words
def test_record_round_trip():
    fields = {name: (-1) ** i * (12345 + i) for i, (name, _) in
              enumerate(m.RECORD_FIELDS)}
    word = m.pack_record(fields, True, False)
    back = m.unpack_record(word)
    for name, _ in m.RECORD_FIELDS:
        assert back[name] == fields[name]
    assert back["loaded"] is True and back["put"] is False
    assert word >> 242 == 0
    assert (word >> 96) & m.MASK24 == fields["vol"] & m.MASK24


def test_refresh_clamps_and_keeps_flags():
    staged = m.host_fields(100.0, 1.0, 0.2, 0.05, put=True)
    record = m.load_record(staged)
    fields = m.unpack_record(record)
    assert fields["loaded"] and fields["put"]
    assert fields["vol_root"] == round(0.2 * 2 ** 18)

    # Vol and rate clamps
    high = m.unpack_record(m.refresh(record, vol=(1 << 23) - 1, rate=(1 << 23) - 1))
    assert high["vol"] == 1 << 22 and high["rate"] == 1 << 20
    low = m.unpack_record(m.refresh(record, vol=-5, rate=-(1 << 23)))
    assert low["vol"] == 1 << 14 and low["rate"] == -(1 << 20)
    assert low["loaded"] and low["put"]
    assert low["log_strike"] == fields["log_strike"]
    same = m.refresh(record)
    assert same == record

    # vst of at least 1/1024
    tiny = m.pack_record({"root_expiry": 1, "vol": 1 << 14}, False, False)
    assert m.unpack_record(m.refresh(tiny))["vol_root"] == 256

    # Spot clamp
    assert m.clamp_spot(0) == 4096
    assert m.clamp_spot((1 << 23) - 1) == (1 << 23) - 1

    # Tick values are signed 24-bit, so 0x800000 and 0xFFFFFF are negative
    # and clamp to the bottom.
    assert m.clamp_spot(1 << 23) == 4096
    assert m.clamp_spot(0xFFFFFF) == 4096
    assert m.clamp_vol(0xFFFFFF) == 1 << 14
    assert m.clamp_rate(0xFFFFFF) == -1

    assert m.spot_terms(100 << 12)[0] == 100 << 12


def test_tick_and_output_words():
    t = m.pack_tick(m.TICK_RATE, 2047, -(1 << 20))
    assert t >> 62 == 2 and (t >> 32) & 0x7FF == 2047
    assert m.unpack_tick(t) == (2, 2047, -(1 << 20))
    w = m.pack_output(1234, [1, -1, 2, -2, 3], [True, True, False, False, False],
                      True, False, True, 1, False)
    assert w >> 141 == 0
    assert (w >> 131) & 0x1F == 0b00011      # delta and gamma
    assert w & m.MASK24 == 1 and (w >> 24) & m.MASK24 == m.MASK24
    assert (w >> 120) & 0x7FF == 1234
    o = m.unpack_output(w)
    assert o["changes"] == [1, -1, 2, -2, 3]
    assert o["put"] and o["last"] and not o["first"] and o["tag"] == 1
    assert not o["not_loaded"]


# Chain walks
def test_delta_change_for_one_cent():
    # A one-cent move at the money shifts delta by about 0.0002. A d1 that
    # is too coarse would give 0 or 0.0004 instead.
    chain = m.Chain()
    chain.load(5, m.host_fields(100.0, 1.0, 0.2, 0.05, put=False))
    chain.walk(round(100.00 * 4096), 0)
    words = chain.walk(round(100.01 * 4096), 1)
    mine = [m.unpack_output(w) for _, _, w in words
            if m.unpack_output(w)["index"] == 5]
    assert len(mine) == 1
    change = mine[0]["changes"][0] / 2.0 ** 22
    expected = (cdf_delta(100.01) - cdf_delta(100.00))
    assert abs(expected - 0.00019) < 0.00002
    assert 0.00015 < change < 0.00025, change


def cdf_delta(S):
    return black_scholes(S, 100.0, 1.0, 0.2, 0.05, False)[0]


def test_walk_order_and_flags():
    chain = m.Chain()
    staged = m.host_fields(100.0, 1.0, 0.2, 0.05, put=True)
    for o in (1, 256, 257, 300, 513, 2046):
        chain.load(o, staged)
    words = chain.walk(100 << 12, 1)
    got = [(s, c, m.unpack_output(w)) for s, c, w in words]

    # Unloaded options 0 and 2047 still give a word, other unloaded options
    # give none. Option 256 t + k leaves on stream t / 2 at 4k + 2 (t mod 2).
    assert [o["index"] for _, _, o in got] == [0, 256, 1, 513, 257, 300,
                                               2046, 2047]
    assert [(s, c) for s, c, _ in got] == [
        (0, 0), (0, 2), (0, 4), (1, 4), (0, 6), (0, 4 * 44 + 2),
        (3, 4 * 254 + 2), (3, 4 * 255 + 2)]

    # First and last
    first, last = got[0][2], got[-1][2]
    assert first["first"] and first["not_loaded"] and not first["last"]
    assert last["last"] and last["not_loaded"]
    assert first["changes"] == [0] * 5 and first["sat"] == [False] * 5

    # First walk against zero priors
    loaded = got[2][2]
    assert loaded["put"] and not loaded["not_loaded"] and loaded["tag"] == 1
    greeks, _ = m.tile_greeks(m.spot_terms(100 << 12), chain.records[1])
    assert loaded["changes"] == greeks

    # Same spot again
    again = [m.unpack_output(w) for _, _, w in chain.walk(100 << 12, 0)]
    assert all(o["changes"] == [0] * 5 for o in again)
    assert all(o["tag"] == 0 for o in again)

    # Unloaded priors untouched
    assert chain.priors[0] == 0 and chain.priors[2047] == 0

    # Reload and clear
    chain.load(1, staged)
    assert chain.priors[1] == 0
    chain.clear()
    assert [m.unpack_output(w)["index"] for _, _, w in chain.walk(100 << 12, 1)] == [0, 2047]


def test_ticks_apply_as_refreshes():
    chain = m.Chain()
    chain.load(7, m.host_fields(100.0, 1.0, 0.2, 0.05, put=False))
    chain.tick_vol(7, round(0.3 * 2 ** 20))
    chain.tick(m.pack_tick(m.TICK_RATE, 7, round(0.01 * 2 ** 22)))
    want = m.load_record(m.host_fields(100.0, 1.0, 0.3, 0.01, put=False))
    assert chain.records[7] == want

    # Spot and unused kinds
    chain.tick(m.pack_tick(m.TICK_SPOT, 7, 12345))
    chain.tick(m.pack_tick(3, 7, 12345))
    assert chain.records[7] == want
