#!/usr/bin/env python3
"""Cycle-level check of the refresh queue depth under the feed contract."""

import argparse
import os
import random
import re
import sys

# Single-threaded numpy
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")
import numpy  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Sizes and timing
BANKS = 8
BANK_WORDS = 256
BURST = 16
DECODE = 3


def read_pkg(name, default):
    """Integer localparam of grk_pkg, or the default"""
    path = os.path.join(ROOT, "rtl", "grk_pkg.sv")
    try:
        with open(path) as fh:
            text = fh.read()
    except OSError:
        return default
    match = re.search(r"localparam\s+int\s+%s\s*=\s*(\d+)\s*;" % name, text)
    return int(match.group(1)) if match else default


REFRESH_DEPTH = read_pkg("REFRESH_DEPTH", 32)
FUNC_REFRESH_LATENCY = read_pkg("FUNC_REFRESH_LATENCY", 16)

# Read, pipeline and write-back
IN_FLIGHT = FUNC_REFRESH_LATENCY + 8


def bank_of(option):
    return option // BANK_WORDS


def bank_frame(bank, cycle):
    """Frame of a bank, odd banks two cycles late"""
    return (cycle - 2 * (bank % 2)) // 4


# Feed contract
class Contract:
    """At most BURST + floor(W / 4) ticks of a bank in any W cycles"""

    # A new tick at cycle c, the n-th of its bank counted from 0, only adds
    # windows that end at c. The tightest of them start at an earlier tick i
    # of the bank at cycle t_i and hold n - i + 1 ticks in W = c - t_i + 1
    # cycles. With c + 1 = 4q + r and t_i = 4a_i + b_i, floor(W / 4) is
    # q - a_i - [b_i > r]. So the tick is allowed when the largest
    # a_i - i + [b_i > r] over all i is at most BURST - 1 + q - n. We keep
    # that maximum for each r, which makes the test constant time.

    def __init__(self):
        self.count = [0] * BANKS
        self.worst = [[None] * 4 for _ in range(BANKS)]

    def allows(self, bank, cycle):
        q, r = divmod(cycle + 1, 4)
        worst = self.worst[bank][r]
        return worst is None or worst <= BURST - 1 + q - self.count[bank]

    def add(self, bank, cycle):
        a, b = divmod(cycle, 4)
        n = self.count[bank]
        for r in range(4):
            value = a - n + (1 if b > r else 0)
            old = self.worst[bank][r]
            if old is None or value > old:
                self.worst[bank][r] = value
        self.count[bank] = n + 1


def check_contract(trace):
    """Brute-force check of a trace, independent of Contract"""
    per_bank = [[] for _ in range(BANKS)]
    last = None
    spot_frames = set()
    for cycle, kind, option in trace:
        assert last is None or cycle > last, "two ticks in one cycle"
        last = cycle
        if kind == "spot":
            spot_frames.add(cycle // 4)
        else:
            per_bank[bank_of(option)].append(cycle)
    frames = (last // 4) if last is not None else 0
    assert all(f in spot_frames for f in range(frames)), "frame without spot"
    for times in per_bank:
        times = numpy.array(times, dtype=numpy.int64)
        for j in range(len(times)):
            count = j - numpy.arange(j + 1) + 1
            window = times[j] - times[:j + 1] + 1
            assert numpy.all(count <= BURST + window // 4), "bank window exceeded"


# Queue and pipeline
class RefreshQueue:

    def __init__(self, depth):
        self.depth = depth
        self.entries = []           # oldest first
        self.in_flight = {}         # completion cycle by option
        self.bank_used = {}         # frame of last read by bank
        self.spot_waiting = False
        self.dropped = 0
        self.merged = 0
        self.issued = 0
        self.peak = 0
        self.peak_cycle = 0

    def enqueue(self, option):
        if option in self.entries:
            self.merged += 1
        elif len(self.entries) >= self.depth:
            self.dropped += 1
        else:
            self.entries.append(option)

    def issue(self, cycle):
        slot = cycle % 4
        if slot == 0 and self.spot_waiting:
            self.spot_waiting = False
            return
        for n, option in enumerate(self.entries):
            bank = bank_of(option)
            if self.bank_used.get(bank) == bank_frame(bank, cycle):
                continue
            if self.in_flight.get(option, -1) > cycle:
                continue
            del self.entries[n]
            self.bank_used[bank] = bank_frame(bank, cycle)
            self.in_flight[option] = cycle + IN_FLIGHT
            self.issued += 1
            return

    def is_queued(self, option):
        return option in self.entries


def simulate(pattern, frames, depth, issue_first=False):
    queue = RefreshQueue(depth)
    contract = Contract()
    trace = []
    decoding = {}                   # ticks by decode cycle
    for cycle in range(4 * frames):
        # Port
        if cycle % 4 == pattern.spot_slot:
            tick = ("spot", None)
        else:
            option = pattern.next(cycle, contract, queue)
            tick = None
            if option is not None:
                bank = bank_of(option)
                assert contract.allows(bank, cycle), pattern.name
                contract.add(bank, cycle)
                tick = ("tick", option)
        if tick is not None:
            trace.append((cycle, tick[0], tick[1]))
            decoding[cycle + DECODE] = tick

        # By default we sample occupancy after the enqueue and before the
        # issue, since the full flag comes from the registered count and is
        # blind to a same-cycle issue. With --issue-first the issue frees its
        # entry first, which is one entry more lenient.
        if issue_first:
            queue.issue(cycle)

        # Decode
        tick = decoding.pop(cycle, None)
        if tick is not None:
            if tick[0] == "spot":
                queue.spot_waiting = True
            else:
                queue.enqueue(tick[1])

        # Occupancy
        if len(queue.entries) > queue.peak:
            queue.peak = len(queue.entries)
            queue.peak_cycle = cycle

        # Issue
        if not issue_first:
            queue.issue(cycle)
    return queue, trace


# Tick patterns
class Pattern:
    name = "pattern"
    spot_slot = 2

    def __init__(self):
        self.serial = [0] * BANKS

    def with_spot_slot(self, slot):
        # A spot waits at every slot 0 whatever its port slot, so the port
        # slot only moves the free port cycles.
        self.spot_slot = slot
        self.name += ", spot in port slot %d" % slot
        return self

    def fresh(self, bank):
        """Next option of a bank, in turn"""
        option = bank * BANK_WORDS + self.serial[bank] % BANK_WORDS
        self.serial[bank] += 1
        return option

    def next(self, cycle, contract, queue):
        """Option of this cycle's vol or rate tick, or None"""
        raise NotImplementedError


class RoundRobin(Pattern):
    name = "round robin over the banks, every free port cycle"

    def __init__(self):
        super().__init__()
        self.bank = 0

    def next(self, cycle, contract, queue):
        for _ in range(BANKS):
            bank = self.bank
            self.bank = (self.bank + 1) % BANKS
            if contract.allows(bank, cycle):
                return self.fresh(bank)
        return None


class BurstRotate(Pattern):
    """Bursts to one bank after another"""

    def __init__(self, size=16):
        super().__init__()
        self.size = size
        self.bank = 0
        self.left = size
        self.name = "bursts of %d to one bank after another" % size

    def next(self, cycle, contract, queue):
        if self.left == 0:
            self.bank = (self.bank + 1) % BANKS
            self.left = self.size
        if not contract.allows(self.bank, cycle):
            return None
        self.left -= 1
        return self.fresh(self.bank)


class AllBanksInterleaved(Pattern):
    """Interleaved bursts of all banks, then quiet until refilled"""
    name = "all eight banks bursting interleaved, repeated"

    def __init__(self):
        super().__init__()
        self.bank = 0
        self.quiet_until = 0
        self.sent = 0

    def next(self, cycle, contract, queue):
        if cycle < self.quiet_until:
            return None
        for _ in range(BANKS):
            bank = self.bank
            self.bank = (self.bank + 1) % BANKS
            if contract.allows(bank, cycle):
                self.sent += 1
                if self.sent % (BURST * BANKS) == 0:
                    self.quiet_until = cycle + 4 * BURST
                return self.fresh(bank)
        return None


class GreedyHot(Pattern):
    """Hot banks in fixed priority, the first held at their limit"""

    def __init__(self, banks):
        super().__init__()
        self.banks = list(banks)
        self.name = "greedy, priority to banks %s" % self.banks

    def next(self, cycle, contract, queue):
        for bank in self.banks:
            if contract.allows(bank, cycle):
                return self.fresh(bank)
        return None


class MostBacklogged(Pattern):
    """We feed the most backlogged bank, because a bank drains only one
    entry a frame. With retick we prefer an option of that bank whose refresh
    is in flight, so the new entry also waits up to six frames."""

    def __init__(self, banks=range(BANKS), retick=False, seed=None, idle=()):
        super().__init__()
        self.banks = list(banks)
        self.retick = retick
        self.rng = random.Random(seed) if seed is not None else None
        self.idle = set(idle)
        self.name = "feed the most backlogged bank of %s%s%s%s" % (
            "all" if len(self.banks) == BANKS else self.banks,
            ", re-tick in flight" if retick else "",
            "" if seed is None else ", seed %d" % seed,
            "" if not idle else ", port idle in cycle %s"
            % ",".join(str(c) for c in sorted(self.idle)))

    def next(self, cycle, contract, queue):
        if cycle in self.idle:
            return None
        if self.rng is not None and self.rng.random() < 0.03:
            return None
        backlog = [0] * BANKS
        for option in queue.entries:
            backlog[bank_of(option)] += 1
        if self.rng is not None:
            key = lambda b: (-backlog[b], self.rng.random())  # noqa: E731
        else:
            key = lambda b: (-backlog[b], b)  # noqa: E731
        for bank in sorted(self.banks, key=key):
            if not contract.allows(bank, cycle):
                continue
            if self.retick:
                for option, done in queue.in_flight.items():
                    if (bank_of(option) == bank and done > cycle + DECODE
                            and not queue.is_queued(option)):
                        return option
            return self.fresh(bank)
        return None


class InFlightRetick(Pattern):
    """Re-ticks of in-flight options, then fresh options"""

    def __init__(self, banks):
        super().__init__()
        self.banks = list(banks)
        self.name = "re-tick in-flight options, banks %s" % self.banks

    def next(self, cycle, contract, queue):
        flying = sorted((done, option) for option, done in queue.in_flight.items()
                        if done > cycle + 8 and not queue.is_queued(option)
                        and bank_of(option) in self.banks)
        for _, option in reversed(flying):
            if contract.allows(bank_of(option), cycle):
                return option
        for bank in self.banks:
            if contract.allows(bank, cycle):
                return self.fresh(bank)
        return None


class FewOptions(Pattern):
    """Few options per bank, for merges and in-flight waits"""

    def __init__(self, per_bank, banks):
        super().__init__()
        self.per_bank = per_bank
        self.banks = list(banks)
        self.n = 0
        self.name = "%d options in each of banks %s" % (per_bank, self.banks)

    def next(self, cycle, contract, queue):
        for _ in range(len(self.banks)):
            bank = self.banks[self.n % len(self.banks)]
            self.n += 1
            if contract.allows(bank, cycle):
                k = (self.n // len(self.banks)) % self.per_bank
                return bank * BANK_WORDS + k
        return None


class RandomFeed(Pattern):
    """Random banks, options and idle cycles"""

    def __init__(self, seed, hot=None):
        super().__init__()
        self.rng = random.Random(seed)
        self.hot = hot
        self.name = "random seed %d%s" % (seed, "" if hot is None
                                          else ", %d hot banks" % hot)

    def next(self, cycle, contract, queue):
        if self.rng.random() < 0.05:
            return None
        banks = list(range(BANKS if self.hot is None else self.hot))
        self.rng.shuffle(banks)
        for bank in banks:
            if contract.allows(bank, cycle):
                return bank * BANK_WORDS + self.rng.randrange(BANK_WORDS)
        return None


def patterns(seeds):
    """Factories, each giving a pattern from its start"""
    result = [
        lambda: RoundRobin(),
        lambda: BurstRotate(16),
        lambda: BurstRotate(24),
        lambda: AllBanksInterleaved(),
        lambda: GreedyHot([0]),
        lambda: GreedyHot([0, 1]),
        lambda: GreedyHot([0, 2]),
        lambda: GreedyHot([1, 3]),
        lambda: GreedyHot([0, 1]).with_spot_slot(0),
        lambda: GreedyHot([0, 1]).with_spot_slot(1),
        lambda: GreedyHot([0, 1]).with_spot_slot(3),
        lambda: GreedyHot([0, 2]).with_spot_slot(1),
        lambda: GreedyHot([1, 3]).with_spot_slot(3),
        lambda: GreedyHot([0, 1, 2]),
        lambda: GreedyHot(range(BANKS)),
        lambda: MostBacklogged(),
        lambda: MostBacklogged().with_spot_slot(0),
        lambda: MostBacklogged().with_spot_slot(1),
        lambda: MostBacklogged().with_spot_slot(3),
        lambda: MostBacklogged([0, 1, 2]),
        lambda: MostBacklogged(idle=[1]).with_spot_slot(0),
        lambda: MostBacklogged(retick=True),
        lambda: MostBacklogged([0, 1], retick=True),
        lambda: InFlightRetick([0]),
        lambda: InFlightRetick([0, 1]),
        lambda: InFlightRetick([0, 1, 2]),
        lambda: FewOptions(4, [0, 1]),
        lambda: FewOptions(8, range(BANKS)),
    ]
    for seed in range(seeds):
        result.append(lambda seed=seed: RandomFeed(seed))
        result.append(lambda seed=seed: RandomFeed(1000 + seed, hot=2))
        result.append(lambda seed=seed: RandomFeed(2000 + seed, hot=3))
        result.append(lambda seed=seed: MostBacklogged(seed=3000 + seed)
                      .with_spot_slot(seed % 4))
        result.append(lambda seed=seed: MostBacklogged(retick=True,
                                                       seed=4000 + seed)
                      .with_spot_slot(seed % 4))
    return result


def write_trace(out, trace):
    """One hex word a tick: kind in 31:30 (0 spot, 1 vol or rate), option in
    29:19, cycle in 18:0, and all ones after the pattern"""
    for cycle, kind, option in trace:
        assert cycle < 1 << 19
        word = (1 << 30 | option << 19) if kind == "tick" else 0
        out.write("%08x\n" % (word | cycle))
    out.write("ffffffff\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--frames", type=int, default=1500)
    parser.add_argument("--seeds", type=int, default=4)
    parser.add_argument("--depth", type=int, default=REFRESH_DEPTH,
                        help="queue depth (default REFRESH_DEPTH of grk_pkg)")
    parser.add_argument("--issue-first", action="store_true",
                        help="an issue frees its entry before the same "
                             "cycle's enqueue")
    parser.add_argument("--traces", metavar="FILE",
                        help="write every pattern's ticks for the testbench's "
                             "queue_replay run")
    args = parser.parse_args(argv)
    traces = open(args.traces, "w") if args.traces else None

    print("REFRESH_DEPTH %d, in flight %d cycles, %d frames per pattern, %s"
          % (args.depth, IN_FLIGHT, args.frames,
             "issue frees an entry in its cycle" if args.issue_first
             else "full flag blind to a same-cycle issue"))
    print("%-72s %4s %4s %7s %6s %6s" % ("pattern", "peak", "need", "dropped",
                                         "ticks", "merged"))
    worst = 0
    worst_need = 0
    any_drop = False
    for make in patterns(args.seeds):
        pattern = make()
        queue, trace = simulate(pattern, args.frames, args.depth,
                                args.issue_first)
        check_contract(trace)
        if traces is not None:
            write_trace(traces, trace)
        # Depth needed, same feed on an unbounded queue
        unbounded, _ = simulate(make(), args.frames, 1 << 30, args.issue_first)
        ticks = sum(1 for _, kind, _ in trace if kind == "tick")
        print("%-72s %4d %4d %7d %6d %6d" % (pattern.name, queue.peak,
                                             unbounded.peak, queue.dropped,
                                             ticks, queue.merged))
        worst = max(worst, queue.peak)
        worst_need = max(worst_need, unbounded.peak)
        any_drop = any_drop or queue.dropped > 0
    if traces is not None:
        traces.close()
    print("worst occupancy %d of %d, largest need %d, %s"
          % (worst, args.depth, worst_need,
             "ticks DROPPED" if any_drop else "no tick dropped"))
    return 1 if any_drop else 0


if __name__ == "__main__":
    sys.exit(main())
