#!/usr/bin/env python3
"""Writes the vectors of the reset run from a random start, one pair of files per seed."""

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

from balas_req_model import (  # noqa: E402
    CONTROL,
    DELAY,
    INIT_TAP,
    PHASOR,
    RADIUS,
    STATUS,
    STEP,
    TAIL_GAIN,
    THRESHOLD,
    BalasReqModel,
    init_tap_address,
)
from gen_cases import (  # noqa: E402
    ALL_ADDRESSES,
    USED_ADDRESSES,
    Channel,
    phasor_word,
    random_mixing,
    spread_phasors,
    step_word,
    write_delays,
    write_phasors,
    write_tail_gains,
)

MIN_RESET = 4
READY_DELAY = 3
SEEDS = range(1, 9)

# Registers that a reset must bring back, with a value that differs from the reset value
REWRITTEN = (
    (CONTROL, 0x0001),
    (STEP, step_word(4, 7)),
    (DELAY + 1, 37),
    (DELAY + 3, 61),
    (RADIUS + 1, 5000),
    (THRESHOLD, 3000),
    (TAIL_GAIN + 3, 0x0321),
    (PHASOR + 9, phasor_word((90, -90))),
    (init_tap_address(0, 0), 15500),
    (init_tap_address(2, 1, True), 0x0123),
)

# Writes that keep the equalizer near identity, so that both tail rules give the same outputs
IN_BURST_WRITES = (
    (STEP, step_word(4, 6)),
    (STEP, step_word(6, 8)),
    (CONTROL, 1),
    (CONTROL, 3),
    (DELAY + 2, 13),
    (RADIUS, 1152),
    (TAIL_GAIN + 1, 0xFE80),
)


# Stimulus

class Stream:
    """Input words, one a cycle, with rst_n forced low where a reset was asked for."""

    def __init__(self):
        self.words = []
        self.reset_left = 0

    @property
    def cycle(self):
        return len(self.words)

    def add(self, valid=0, config=0, start=0, subcarrier=0, data=0):
        rst_n = 0 if self.reset_left else 1
        self.reset_left = max(0, self.reset_left - 1)
        self.words.append((rst_n, valid, config, start, subcarrier, data & 0xFFFFFFFF))

    def reset(self, length):
        self.reset_left = length

    def idle(self, count, rng=None):
        for _ in range(count):
            if rng is None:
                self.add()
            else:
                self.add(0, rng.getrandbits(1), rng.getrandbits(1), rng.getrandbits(3), rng.getrandbits(32))

    def write(self, address, value):
        self.add(1, 1, 0, 0, (address << 24) | (value & 0xFFFF))

    def read(self, address):
        self.add(1, 1, 0, 0, (1 << 31) | (address << 24))

    def read_all(self, addresses):
        for address in addresses:
            self.read(address)

    def symbol(self, subcarrier, data, start=False):
        self.add(1, 0, int(start), subcarrier, data)

    def burst(self, subcarrier, source, count=32, start=True, after=None):
        for position in range(count):
            self.symbol(subcarrier, source.next(subcarrier), start and position == 0)
            if after and position in after:
                after[position](self)


def junk(stream, rng, count):
    """Random words, offered or not, while the block cannot take them."""
    for _ in range(count):
        stream.add(rng.getrandbits(1), rng.getrandbits(1), rng.getrandbits(1), rng.getrandbits(3), rng.getrandbits(32))


def configure(stream, delays, phasors, gains, mu_t):
    write_delays(stream, delays)
    write_phasors(stream, phasors)
    write_tail_gains(stream, gains)
    stream.write(STEP, step_word(5, mu_t))
    stream.write(CONTROL, 3)


def traffic(stream, channel, rng, order, addresses):
    """Bursts with reads and writes inside them and short gaps between them."""
    for s in order:
        after = {}
        for position in rng.sample(range(31), 4):
            choice = rng.random()
            if choice < 0.4:
                after[position] = lambda st, a=rng.choice(addresses): st.read(a)
            elif choice < 0.7:
                after[position] = lambda st, w=rng.choice(IN_BURST_WRITES): st.write(*w)
            else:
                after[position] = lambda st, g=rng.randrange(4): st.idle(g + 1, rng)
        stream.burst(s, channel, after=after)
        if rng.random() < 0.4:
            stream.idle(rng.randrange(1, 6), rng)


def reset_point(stream, count):
    """Starts a minimum reset in the next cycle and returns the first cycle in which in_ready is high."""
    low = stream.cycle
    stream.reset(count)
    return low, low + count + READY_DELAY


def case(seed, taps_per_arm):
    rng = random.Random(seed)
    delays = tuple(rng.sample(range(2, 65), 4))
    phasors = spread_phasors(seed)
    gains = [(rng.randrange(-3000, 3000), rng.randrange(-3000, 3000)) for _ in range(4)]
    channel = Channel(rng, delays, gains, phasors, random_mixing(rng, 0.04), noise=1)
    start_gains = [(g[0] // 2, g[1] // 2) for g in gains]
    addresses = [CONTROL, STATUS, STEP, DELAY, DELAY + 2, RADIUS, TAIL_GAIN, PHASOR + 4, INIT_TAP] + USED_ADDRESSES
    stream = Stream()
    points = []

    # the first thing: a minimum reset, with junk offered until in_ready rises
    low, ready = reset_point(stream, MIN_RESET)
    junk(stream, rng, ready - stream.cycle)
    points.append(("alone", low, ready, "read"))

    # every register at its reset value, the first read in the first ready cycle
    first = rng.choice(ALL_ADDRESSES)
    stream.read(first)
    stream.read_all(ALL_ADDRESSES)

    configure(stream, delays, phasors, start_gains, mu_t=6)
    stream.idle(2)
    order = [(seed + b) % 8 for b in range(10)]
    traffic(stream, channel, rng, order, addresses)

    # new values in some registers, so that a reset has something to undo
    rewritten = rng.sample(REWRITTEN, 3)
    for address, value in rewritten:
        stream.write(address, value)
    stream.burst((order[-1] + 1) % 8, channel)

    # reset in mid-burst, with a read and a symbol in flight; the demultiplexer keeps streaming
    subcarrier = 0 if seed % 2 else (order[-1] + 2) % 8
    cut = rng.randrange(3, 20)
    stream.burst(subcarrier, channel, count=cut - 2)
    stream.read(rng.choice(addresses))
    stream.symbol(subcarrier, channel.next(subcarrier))
    low, ready = reset_point(stream, MIN_RESET)
    while stream.cycle < ready:
        stream.symbol(subcarrier, channel.next(subcarrier))
    points.append(("mid-burst", low, ready, "read"))
    stream.read(rng.choice(rewritten)[0])
    stream.burst(subcarrier, channel, count=32 - cut - (ready - low) - 1, start=False)

    # default settings first, then the run's own
    stream.read_all([address for address, _ in rewritten] + [STATUS])
    stream.burst(subcarrier, channel)
    stream.burst((subcarrier + 1) % 8, channel)
    configure(stream, delays, phasors, start_gains, mu_t=7)
    order = [(subcarrier + 2 + b) % 8 for b in range(8)]
    traffic(stream, channel, rng, order, addresses)

    # reset between bursts, a burst start in the first ready cycle
    low, ready = reset_point(stream, MIN_RESET)
    junk(stream, rng, ready - stream.cycle)
    points.append(("between bursts", low, ready, "burst start"))
    for s in (seed % 8, (seed + 1) % 8):
        stream.burst(s, channel)
    traffic(stream, channel, rng, [(seed + 2 + b) % 8 for b in range(3)], addresses)

    stream.read_all(USED_ADDRESSES + [STATUS])
    stream.idle(BalasReqModel(taps_per_arm).latency + 4)
    return stream, points


# Vectors

def model_outputs(stream, taps_per_arm, **options):
    model = BalasReqModel(taps_per_arm, **options)
    return [model.step(*word) for word in stream.words]


def vector_lines(stream, outputs):
    first_low = next(c for c, word in enumerate(stream.words) if not word[0])
    inputs = []
    for rst_n, valid, config, start, subcarrier, data in stream.words:
        value = (rst_n << 38) | (valid << 37) | (config << 36) | (start << 35) | (subcarrier << 32) | data
        inputs.append(f"{value:010x}")
    inputs.append(f"{1 << 39:010x}")

    # in_ready in cycle c is rst_n of c - 3, and the other outputs are registers that take the reset one cycle later
    expected = []
    for cycle, out in enumerate(outputs):
        judge_ready = int(cycle >= first_low + READY_DELAY)
        judge_rest = int(cycle >= first_low + MIN_RESET)
        value = (
            (judge_ready << 48) | (judge_rest << 47) | (out.in_ready << 46) | (out.out_valid << 45)
            | (out.out_config << 44) | (out.out_burst_start << 43) | (out.out_subcarrier << 40) | out.out_data
        )
        expected.append(f"{value:013x}")
    return inputs, expected, first_low


def check_points(stream, outputs, points, taps_per_arm):
    """Each reset is exactly the minimum, in_ready rises in the cycle named, and that cycle's word leaves."""
    latency = BalasReqModel(taps_per_arm).latency
    for name, low, ready, kind in points:
        lows = [c for c in range(low, ready) if not stream.words[c][0]]
        if lows != list(range(low, low + MIN_RESET)) or not stream.words[low + MIN_RESET][0]:
            raise RuntimeError(f"reset {name}: rst_n low in cycles {lows}, not exactly {MIN_RESET} cycles")
        if outputs[ready - 1].in_ready or not outputs[ready].in_ready:
            raise RuntimeError(f"reset {name}: in_ready does not rise in cycle {ready}")
        word = stream.words[ready]
        out = outputs[ready + latency]
        if kind == "read" and not (word[1] and word[2] and word[5] >> 31 and out.out_valid and out.out_config):
            raise RuntimeError(f"reset {name}: no readback for the read in cycle {ready}")
        if kind == "burst start" and not (word[1] and word[3] and out.out_valid and out.out_burst_start):
            raise RuntimeError(f"reset {name}: the burst start in cycle {ready} does not leave")


def write_vectors(folder, seed, taps_per_arm, inputs, expected, first_low, points):
    lows = ", ".join(f"{name} {low}" for name, low, _, _ in points)
    header = (
        f"// Generated by tests/reset/gen_reset.py (seed {seed}, TAPS_PER_ARM {taps_per_arm}, "
        f"resets from cycles {lows}, judged from cycle {first_low + READY_DELAY} for in_ready "
        f"and {first_low + MIN_RESET} for the rest)\n"
    )
    for suffix, lines in (("in", inputs), ("out", expected)):
        with open(os.path.join(folder, f"seed{seed}.{suffix}.hex"), "w") as handle:
            handle.write(header)
            handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for seedN.in.hex and seedN.out.hex")
    parser.add_argument("--seeds", nargs="*", type=int, default=list(SEEDS))
    parser.add_argument("--taps", type=int, default=2, help="TAPS_PER_ARM of the design under test")
    arguments = parser.parse_args()
    taps = arguments.taps

    os.makedirs(arguments.out, exist_ok=True)
    for seed in arguments.seeds:
        stream, points = case(seed, taps)
        outputs = model_outputs(stream, taps)
        check_points(stream, outputs, points, taps)
        inputs, expected, first_low = vector_lines(stream, outputs)
        write_vectors(arguments.out, seed, taps, inputs, expected, first_low, points)

        # The frozen tail rule correlates e itself. Where both rules agree, the run also stands on the frozen design.
        try:
            frozen = model_outputs(stream, taps, tail_through_taps=False)
            tail_rules = "agree" if frozen == outputs else "differ"
        except TypeError:
            tail_rules = "not compared, the model has no frozen rule"
        words = sum(1 for out in outputs if out.out_valid)
        resets = ", ".join(f"{name} at {low} (ready {ready})" for name, low, ready, _ in points)
        print(f"seed {seed}: {len(stream.words)} cycles, {words} words out, resets {resets}, "
              f"tail rules {tail_rules}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
