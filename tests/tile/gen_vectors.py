#!/usr/bin/env python3
"""Cycle-by-cycle stimulus and expected outputs for the grk_tile unit bench."""

import argparse
import math
import os
import random
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import grk_model as m  # noqa: E402

MASK24 = (1 << 24) - 1

# rec_data fields from bit 0, as record field names of the model
REC_DATA_FIELDS = ("log_strike", "root_expiry", "half_inv_expiry", "rate",
                   "vol_root", "recip", "drift", "disc_strike")


def package_value(name):
    text = open(os.path.join(ROOT, "rtl", "grk_pkg.sv")).read()
    found = re.search(r"localparam\s+int\s+%s\s*=\s*(\d+)\s*;" % name, text)
    if not found:
        sys.exit("gen_vectors: %s not found in rtl/grk_pkg.sv" % name)
    return int(found.group(1))


LATENCY = package_value("TILE_LATENCY")
m.set_segments(package_value("SEGMENTS"))


# Records

def market_record(rng, spot, put, corner):
    if corner:
        strike = rng.choice([1.0, 2.0, 1000.0, 2047.0])
        expiry = rng.choice([1.0 / 256, 1.0 / 64, 4.0, 16.0])
        vol = rng.choice([1.0 / 64, 0.02, 2.0, 4.0])
        rate = rng.choice([-0.25, 0.0, 0.25])
    else:
        price = spot[0] / 4096.0
        if rng.random() < 0.75 and 1.0 <= price <= 2047.0:
            strike = price * math.exp(rng.gauss(0.0, 0.3))
        else:
            strike = math.exp(rng.uniform(0.0, math.log(2047.0)))
        strike = min(2047.0, max(1.0, strike))
        expiry = math.exp(rng.uniform(math.log(1.0 / 256), math.log(16.0)))
        vol = math.exp(rng.uniform(math.log(1.0 / 64), math.log(4.0)))
        rate = rng.uniform(-0.25, 0.25)
    return m.load_record(m.host_fields(strike, expiry, vol, rate, put))


def random_record(rng, spot, put, steer):
    # Raw fields outside the supported ranges drive every saturation. A
    # steered record gets the drift that puts d1 inside the tables.
    fields = {}
    for name, _ in m.RECORD_FIELDS:
        width = rng.choice([8, 16, 20, 22, 24])
        value = rng.getrandbits(width)
        if rng.random() < 0.5:
            value = -value
        fields[name] = max(m.WORD_MIN, min(m.WORD_MAX, value))
    if steer:
        x, _ = m.add(spot[1], 20, -fields["log_strike"], 20, 20)
        xr, _ = m.mul(x, 20, fields["recip"], 12, 16)
        target = rng.randint(-9 << 16, 9 << 16)
        fields["drift"] = max(m.WORD_MIN, min(m.WORD_MAX, target - xr))
    return m.pack_record(fields, True, put)


def make_record(rng, spot):
    put = rng.random() < 0.5
    choice = rng.random()
    if choice < 0.55:
        return market_record(rng, spot, put, corner=False)
    if choice < 0.65:
        return market_record(rng, spot, put, corner=True)
    return random_record(rng, spot, put, steer=choice < 0.85)


def make_spot(rng):
    choice = rng.random()
    if choice < 0.1:
        raw_spot = rng.choice([m.SPOT_MIN, m.SPOT_MAX, 100 << 12])
        return m.spot_terms(raw_spot)
    if choice < 0.85:
        return m.spot_terms(rng.randint(m.SPOT_MIN, m.SPOT_MAX))
    return tuple(m.to_signed24(rng.getrandbits(24)) for _ in range(3))


def rec_data(record):
    fields = m.unpack_record(record)
    word = 0
    for i, name in enumerate(REC_DATA_FIELDS):
        word |= (fields[name] & MASK24) << (24 * i)
    return word


def spot_data(spot):
    s, ln_s, inv_s = spot
    return (s & MASK24) | ((ln_s & MASK24) << 24) | ((inv_s & MASK24) << 48)


# Schedule

def build(rng, records_wanted):
    """Cycles of stimulus. Records come in walks of one tag each, and the tags
    alternate. Every record stays on one 4-cycle grid. A walk's spot terms are
    written between six cycles before and two edges after its first record,
    the latest that the interface allows."""
    cycles = []
    tag = 0
    made = 0
    while made < records_wanted:
        tag ^= 1
        spot = make_spot(rng)
        walk_length = rng.randint(5, 60)
        spot_offset = rng.randint(-6, 2)
        start = len(cycles) + max(0, -spot_offset)
        start += -start % 4 + 4 * rng.choice([0, 0, 1, 2])
        while len(cycles) <= start + 4 * walk_length + 8:
            cycles.append({"record": None, "spot": None})
        cycles[start + spot_offset]["spot"] = (tag, spot)
        position = start
        for _ in range(walk_length):
            record = make_record(rng, spot)
            cycles[position]["record"] = (tag, record, spot)
            made += 1
            position += 4 * rng.choice([1, 1, 1, 1, 1, 1, 2, 3])
            while len(cycles) <= position + 8:
                cycles.append({"record": None, "spot": None})
        del cycles[position:]
    cycles.extend({"record": None, "spot": None} for _ in range(LATENCY + 8))
    return cycles


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--records", type=int, default=4000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", default=".")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    cycles = build(rng, args.records)

    expected = [None] * len(cycles)
    saturations = [0] * 5
    beyond = 0
    segments = set()
    for n, cycle in enumerate(cycles):
        if cycle["record"] is None:
            continue
        _, record, spot = cycle["record"]
        greeks, flags = m.tile_greeks(spot, record)
        expected[n + LATENCY] = (greeks, flags)
        for i, flag in enumerate(flags):
            saturations[i] += flag
        fields = m.unpack_record(record)
        x, _ = m.add(spot[1], 20, -fields["log_strike"], 20, 20)
        xr, _ = m.mul(x, 20, fields["recip"], 12, 16)
        d1, _ = m.add(xr, 16, fields["drift"], 16, 16)
        beyond += abs(d1) >= 8 << 16
        if abs(d1) < 8 << 16:
            segments.add(m.normal_index(abs(d1))[0])

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "vectors.txt"), "w") as out:
        for n, cycle in enumerate(cycles):
            rec_valid = rec_tag = rec_put = 0
            rec_word = 0
            if cycle["record"] is not None:
                rec_tag, record, _ = cycle["record"]
                rec_valid = 1
                rec_put = (record >> m.REC_PUT) & 1
                rec_word = rec_data(record)
            spot_valid = spot_tag = 0
            spot_word = 0
            if cycle["spot"] is not None:
                spot_tag, spot = cycle["spot"]
                spot_valid = 1
                spot_word = spot_data(spot)
            res_valid = 0
            res_word = 0
            res_flags = 0
            if expected[n] is not None:
                greeks, flags = expected[n]
                res_valid = 1
                for i in range(5):
                    res_word |= (greeks[i] & MASK24) << (24 * i)
                    res_flags |= int(flags[i]) << i
            out.write("%x %x %x %048x %x %x %018x %x %030x %02x\n" % (
                rec_valid, rec_tag, rec_put, rec_word, spot_valid, spot_tag,
                spot_word, res_valid, res_word, res_flags))

    records = sum(1 for c in cycles if c["record"] is not None)
    print("gen_vectors: %d cycles, %d records, %d with |d1| >= 8, %d of %d segments of |d1|, "
          "saturations %s" % (len(cycles), records, beyond, len(segments), m.SEGMENTS, saturations))


if __name__ == "__main__":
    main()
