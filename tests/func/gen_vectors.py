#!/usr/bin/env python3
"""Stimulus and expected outputs for the grk_func_pipe unit bench."""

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
WORD_MIN = -(1 << 23)
WORD_MAX = (1 << 23) - 1


def package_value(name):
    text = open(os.path.join(ROOT, "rtl", "grk_pkg.sv")).read()
    found = re.search(r"localparam\s+int\s+%s\s*=\s*(\d+)\s*;" % name, text)
    if not found:
        sys.exit("gen_vectors: %s not found in rtl/grk_pkg.sv" % name)
    return int(found.group(1))


SPOT_LATENCY = package_value("FUNC_SPOT_LATENCY")
REFRESH_LATENCY = package_value("FUNC_REFRESH_LATENCY")

# The top issues a spot only in frame slot 0
SPOT_SPACING = 4


def raw(value, frac):
    return max(WORD_MIN, min(WORD_MAX, round(value * (1 << frac))))


def spot_expected(s):
    # The top clamps S before it reaches the pipeline. Values outside the
    # clamp are checked against the bare units, which the pipeline implements.
    if m.SPOT_MIN <= s <= m.SPOT_MAX:
        return m.spot_terms(s)
    return s, m.log_unit(s, m.F_SPOT), m.recip_unit(s, m.F_SPOT, m.F_INV_SPOT)


def refresh_expected(op):
    fields = {
        "log_strike": op["log_strike"],
        "expiry": op["expiry"],
        "root_expiry": op["root_expiry"],
        "vol": op["vol"],
        "rate": op["rate"],
    }
    after = m.unpack_record(m.refresh(m.pack_record(fields, True, False)))
    return (after["vol"], after["rate"], after["vol_root"], after["recip"],
            after["drift"], after["disc_strike"])


# Operand sources

class Source:
    def __init__(self, rng):
        self.rng = rng

    def word(self):
        return self.rng.randint(WORD_MIN, WORD_MAX)

    def spot_in_range(self):
        rng = self.rng
        choice = rng.random()
        if choice < 0.5:
            return raw(math.exp(rng.uniform(0.0, math.log(2047.99976))), 12)
        if choice < 0.8:
            return rng.randint(m.SPOT_MIN, m.SPOT_MAX)
        p = rng.randint(12, 22)
        return max(m.SPOT_MIN, min(m.SPOT_MAX, (1 << p) + rng.randint(-2, 2)))

    def spot_any(self):
        rng = self.rng
        choice = rng.random()
        if choice < 0.5:
            return rng.randint(-4, 4100)
        return self.word()

    def market(self):
        rng = self.rng
        expiry_years = math.exp(rng.uniform(math.log(1.0 / 256.0), math.log(16.0)))
        strike = math.exp(rng.uniform(0.0, math.log(2047.0)))
        op = {
            "log_strike": raw(math.log(strike), 20),
            "expiry": raw(expiry_years, 18),
            "root_expiry": raw(math.sqrt(expiry_years), 20),
        }
        choice = rng.random()
        if choice < 0.7:
            op["vol"] = raw(math.exp(rng.uniform(math.log(1.0 / 64.0), math.log(4.0))), 20)
            op["rate"] = raw(rng.uniform(-0.25, 0.25), 22)
        elif choice < 0.85:
            op["vol"] = rng.choice([self.word(), rng.randint(-(1 << 15), 1 << 15),
                                    rng.randint((1 << 22) - 8, (1 << 22) + 8)])
            op["rate"] = raw(rng.uniform(-0.25, 0.25), 22)
        else:
            op["vol"] = raw(math.exp(rng.uniform(math.log(1.0 / 64.0), math.log(4.0))), 20)
            op["rate"] = rng.choice([self.word(), rng.randint(-(1 << 20) - 8, -(1 << 20) + 8),
                                     rng.randint((1 << 20) - 8, (1 << 20) + 8)])
        return op

    def wild(self):
        return {name: self.word() for name in
                ("log_strike", "expiry", "root_expiry", "vol", "rate")}


def corner_spots():
    values = [m.SPOT_MIN, m.SPOT_MIN + 1, m.SPOT_MAX, m.SPOT_MAX - 1,
              2047 << 12, (2047 << 12) + 4095]
    for p in range(12, 23):
        values += [(1 << p) - 1, 1 << p, (1 << p) + 1]
    values = [v for v in values if m.SPOT_MIN <= v <= m.SPOT_MAX]
    outside = [0, 1, 2, 3, 4095, -1, -4096, WORD_MIN, 2048, 100]
    return values, outside


def corner_refreshes():
    vols = [WORD_MIN, -1, 0, 1, (1 << 14) - 1, 1 << 14, (1 << 14) + 1, 1 << 20,
            (1 << 22) - 1, 1 << 22, (1 << 22) + 1, WORD_MAX]
    rates = [WORD_MIN, -(1 << 20) - 1, -(1 << 20), -(1 << 20) + 1, 0, 1,
             (1 << 20) - 1, 1 << 20, (1 << 20) + 1, WORD_MAX]
    expiries = [1 << 10, 1 << 18, 1 << 22, WORD_MAX, 0, -1, WORD_MIN]
    log_strikes = [0, raw(math.log(2047.0), 20), raw(7.62, 20), WORD_MAX, WORD_MIN,
                   -(1 << 20)]
    ops = []
    for vol in vols:
        for rate in rates:
            for expiry in expiries[:3]:
                root = raw(math.sqrt(expiry / float(1 << 18)), 20)
                ops.append({"log_strike": log_strikes[(vol + rate) % 3],
                            "expiry": expiry, "root_expiry": root,
                            "vol": vol, "rate": rate})
    for expiry in expiries:
        for log_strike in log_strikes:
            for root in (1 << 16, 1 << 20, 1 << 22, WORD_MAX, 0, WORD_MIN):
                ops.append({"log_strike": log_strike, "expiry": expiry,
                            "root_expiry": root, "vol": 1 << 22,
                            "rate": -(1 << 20)})
                ops.append({"log_strike": log_strike, "expiry": expiry,
                            "root_expiry": root, "vol": 1 << 14,
                            "rate": 1 << 20})
    return ops


# Cycle schedule

class Schedule:
    def __init__(self, filler):
        self.cycles = []
        self.filler = filler
        self.last_spot = -SPOT_SPACING

    def idle(self, count, reset=False, noise=None):
        for _ in range(count):
            op = noise() if noise else None
            self.cycles.append({"reset": reset, "op": op})
        if reset:
            self.last_spot = -SPOT_SPACING

    def issue(self, op):
        # A spot that comes too early waits behind refreshes, as in the top
        if op["kind"] == "spot":
            while len(self.cycles) - self.last_spot < SPOT_SPACING:
                self.cycles.append({"reset": False, "op": self.filler()})
            self.last_spot = len(self.cycles)
        self.cycles.append({"reset": False, "op": op})


def spot_op(s):
    return {"kind": "spot", "spot": s}


def refresh_op(fields):
    op = {"kind": "refresh"}
    op.update(fields)
    return op


def build(seed, length):
    rng = random.Random(seed)
    source = Source(rng)
    schedule = Schedule(lambda: refresh_op(source.market()))

    def noise():
        if rng.random() < 0.5:
            return None
        return rng.choice([spot_op(source.spot_in_range()), refresh_op(source.wild())])

    # Power-up reset with ignored operations
    schedule.idle(6, reset=True, noise=noise)
    schedule.idle(2)

    # Spot corners as close as the spacing allows
    inside, outside = corner_spots()
    for s in inside + outside:
        schedule.issue(spot_op(s))
    schedule.idle(12)

    # Refresh corners back to back, with a spot after every fifth
    for n, fields in enumerate(corner_refreshes()):
        schedule.issue(refresh_op(fields))
        if n % 5 == 4:
            schedule.issue(spot_op(source.spot_in_range()))
    schedule.idle(20)

    # Frame pattern: spot in slot 0 when one waits, refreshes elsewhere
    for frame in range(400):
        for slot in range(4):
            if slot == 0 and rng.random() < 0.6:
                schedule.issue(spot_op(source.spot_in_range()))
            elif rng.random() < 0.9:
                schedule.issue(refresh_op(source.market()))
            else:
                schedule.idle(1)

    # Reset in mid-traffic, then traffic in the first cycle after it
    for _ in range(10):
        schedule.issue(refresh_op(source.market()))
        schedule.issue(spot_op(source.spot_in_range()))
    schedule.idle(3, reset=True, noise=noise)
    schedule.issue(spot_op(source.spot_in_range()))
    schedule.issue(refresh_op(source.market()))

    # Mixed bursts until the requested length
    while len(schedule.cycles) < length:
        mode = rng.randrange(6)
        burst = rng.randint(1, 40)
        for _ in range(burst):
            if mode == 0:
                schedule.issue(refresh_op(source.market()))
            elif mode == 1:
                schedule.issue(spot_op(source.spot_in_range()))
            elif mode == 2:
                schedule.issue(rng.choice([spot_op(source.spot_in_range()),
                                           refresh_op(source.market())]))
            elif mode == 3:
                schedule.issue(rng.choice([spot_op(source.spot_any()),
                                           refresh_op(source.wild())]))
            elif mode == 4:
                if rng.random() < 0.3:
                    schedule.issue(rng.choice([spot_op(source.spot_in_range()),
                                               refresh_op(source.market())]))
                else:
                    schedule.idle(1)
            else:
                schedule.issue(refresh_op(source.market()))
                schedule.issue(spot_op(source.spot_in_range()))
    schedule.idle(REFRESH_LATENCY + 4)
    return schedule


def expected_lines(schedule):
    total = len(schedule.cycles)
    spot_out = [None] * total
    refresh_out = [None] * total
    reset_at = [c["reset"] for c in schedule.cycles]

    def survives(start, latency):
        end = start + latency
        if end >= total:
            return False
        return not any(reset_at[start:end + 1])

    for n, cycle in enumerate(schedule.cycles):
        op = cycle["op"]
        if op is None or not survives(n, SPOT_LATENCY if op["kind"] == "spot"
                                      else REFRESH_LATENCY):
            continue
        if op["kind"] == "spot":
            spot_out[n + SPOT_LATENCY] = spot_expected(op["spot"])
        else:
            refresh_out[n + REFRESH_LATENCY] = refresh_expected(op)

    lines = []
    for n in range(total):
        spot = spot_out[n]
        refresh = refresh_out[n]
        words = ["1" if spot else "0"]
        words += ["%06x" % (v & MASK24) for v in (spot or (0, 0, 0))]
        words += ["1" if refresh else "0"]
        words += ["%06x" % (v & MASK24) for v in (refresh or (0,) * 6)]
        lines.append(" ".join(words))
    return lines


def vector_lines(schedule):
    lines = []
    for cycle in schedule.cycles:
        op = cycle["op"]
        fields = [0] * 6
        valid = 0
        refresh = 0
        if op is not None:
            valid = 1
            if op["kind"] == "spot":
                fields[0] = op["spot"]
            else:
                refresh = 1
                fields[1:] = [op["log_strike"], op["expiry"], op["root_expiry"],
                              op["vol"], op["rate"]]
        words = ["0" if cycle["reset"] else "1", str(valid), str(refresh)]
        words += ["%06x" % (v & MASK24) for v in fields]
        lines.append(" ".join(words))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cycles", type=int, default=20000)
    parser.add_argument("--segments", type=int, default=package_value("SEGMENTS"),
                        help="table segments of the build under test")
    args = parser.parse_args()

    m.set_segments(args.segments)
    schedule = build(args.seed, args.cycles)

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "vectors.txt"), "w") as fh:
        fh.write("\n".join(vector_lines(schedule)) + "\n")
    with open(os.path.join(args.out, "expected.txt"), "w") as fh:
        fh.write("\n".join(expected_lines(schedule)) + "\n")

    operations = sum(1 for c in schedule.cycles if c["op"] is not None)
    print("gen_vectors: %d cycles, %d operations, latencies %d and %d"
          % (len(schedule.cycles), operations, SPOT_LATENCY, REFRESH_LATENCY))


if __name__ == "__main__":
    main()
