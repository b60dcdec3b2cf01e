#!/usr/bin/env python3
"""Writes the test vectors in tests/cases from the reference model."""

import argparse
import filecmp
import math
import os
import random
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from balas_req_model import (  # noqa: E402
    CONTROL,
    DELAY,
    INIT_TAP,
    PHASOR,
    RADIUS,
    RESTART,
    STATUS,
    STEP,
    TAIL_GAIN,
    TAIL_GAIN_USED,
    THRESHOLD,
    BalasReqModel,
    cmul,
    init_tap_address,
    pack_symbol,
    round_half_up,
    sat,
    signed,
)

DEFAULT_TAPS = 2
LEVELS = (-72, -24, 24, 72)
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE_FOLDER = os.path.join(ROOT, "tests", "cases")


# Input stream

class Stream:
    def __init__(self, taps_per_arm):
        self.taps_per_arm = taps_per_arm
        self.words = []
        self.reset_left = 0
        self.marks = {}
        self.true_gains = None
        self.model = BalasReqModel(taps_per_arm)

    def add(self, valid=0, config=0, start=0, subcarrier=0, data=0):
        rst_n = 0 if self.reset_left else 1
        if self.reset_left:
            self.reset_left -= 1
        self.words.append((rst_n, valid, config, start, subcarrier, data & 0xFFFFFFFF))

    @property
    def cycle(self):
        return len(self.words)

    def mark(self, name):
        self.marks[name] = self.cycle

    def stored(self, subcarrier):
        """Positions that the subcarrier's history holds after the words so far."""
        for word in self.words[self.model.cycle:]:
            self.model.step(*word)
        return len(self.model.history[subcarrier])

    def reset(self, length=4):
        """Holds rst_n low for the next cycles, whatever the stream drives."""
        self.reset_left = length

    def reset_and_wait(self, length=4):
        self.reset(length)
        self.idle(length + 3)

    def idle(self, count=1, rng=None):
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


# Channel

def qam(rng):
    return tuple(
        (LEVELS[int(rng.random() * 4)], LEVELS[int(rng.random() * 4)]) for _ in range(2)
    )


def phasor_from_angle(angle, magnitude=127):
    return (
        int(math.floor(magnitude * math.cos(angle) + 0.5)),
        int(math.floor(magnitude * math.sin(angle) + 0.5)),
    )


def phasor_word(phasor):
    return ((phasor[0] & 0xFF) << 8) | (phasor[1] & 0xFF)


def mixing_matrix(gain, phase, cross_x, cross_y):
    """2x2 complex matrix in steps of 1/128."""
    def q7(value):
        return (int(math.floor(128 * value.real + 0.5)), int(math.floor(128 * value.imag + 0.5)))

    rotation = gain * complex(math.cos(phase), math.sin(phase))
    return (
        (q7(rotation), q7(rotation * cross_x)),
        (q7(rotation * cross_y), q7(rotation)),
    )


IDENTITY = ((128, 0), (0, 0)), ((0, 0), (128, 0))


class Channel:
    """16-QAM source with per-subcarrier mixing, echoes of the received signal and noise.

    An echo gain G on tap k reaches subcarrier s as G x phi(s, k), in the units of
    the tail gain registers, so a converged tail holds G.
    """

    def __init__(self, rng, delays=(8, 16, 24, 32), gains=None, phasors=None, mixing=None, noise=0):
        self.rng = rng
        self.delays = list(delays)
        gains = gains or [(0, 0)] * 4
        phasors = phasors or [[(127, 0)] * 4 for _ in range(8)]
        self.echo = [[cmul(gains[k], phasors[s][k]) for k in range(4)] for s in range(8)]
        self.mixing = mixing or [IDENTITY] * 8
        self.noise = noise
        self.history = [[] for _ in range(8)]

    def next(self, subcarrier):
        sent = qam(self.rng)
        history = self.history[subcarrier]
        n = len(history)
        received = []
        for p in range(2):
            total = [0, 0]
            for q in range(2):
                product = cmul(self.mixing[subcarrier][p][q], sent[q])
                total[0] += product[0] << 15
                total[1] += product[1] << 15
            for k, delay in enumerate(self.delays):
                if n >= delay:
                    product = cmul(self.echo[subcarrier][k], history[n - delay][p])
                    total[0] += product[0]
                    total[1] += product[1]
            component = []
            for value in total:
                if self.noise:
                    value += (int(self.rng.random() * (2 * self.noise + 1)) - self.noise) << 22
                component.append(sat(round_half_up(value, 22), 8))
            received.append(tuple(component))
        received = tuple(received)
        history.append(received)
        return pack_symbol(received)


class ConstantSource:
    def __init__(self, symbol):
        self.word = pack_symbol(symbol)

    def next(self, subcarrier):
        return self.word


def random_mixing(rng, spread):
    matrices = []
    for _ in range(8):
        gain = 1.0 + spread * (2 * rng.random() - 1)
        phase = 0.25 * (2 * rng.random() - 1)
        cross_x = complex(spread * (2 * rng.random() - 1), spread * (2 * rng.random() - 1))
        cross_y = complex(spread * (2 * rng.random() - 1), spread * (2 * rng.random() - 1))
        matrices.append(mixing_matrix(gain, phase, cross_x, cross_y))
    return matrices


def spread_phasors(offset=0):
    return [
        [phasor_from_angle(2 * math.pi * ((s * (2 * k + 1) + offset) % 16) / 16) for k in range(4)]
        for s in range(8)
    ]


# Configuration packets

ALL_ADDRESSES = list(range(128))
LISTED = (
    list(range(0x00, 0x0D)) + list(range(0x10, 0x20)) + list(range(0x20, 0x40))
    + list(range(0x40, 0x58))
)


def write_delays(stream, delays):
    for k, delay in enumerate(delays):
        stream.write(DELAY + k, delay)


def write_phasors(stream, phasors, subcarriers=range(8)):
    for s in subcarriers:
        for k in range(4):
            stream.write(PHASOR + 4 * s + k, phasor_word(phasors[s][k]))


def write_tail_gain(stream, k, gain):
    stream.write(TAIL_GAIN + 2 * k, gain[0])
    stream.write(TAIL_GAIN + 2 * k + 1, gain[1])


def write_tail_gains(stream, gains):
    for k, gain in enumerate(gains):
        write_tail_gain(stream, k, gain)


def write_init_taps(stream, taps):
    """taps[arm][i] = (I, Q), zero where the list is short, for every i the size has."""
    for arm in range(4):
        for i in range(stream.taps_per_arm):
            tap = taps[arm][i] if i < len(taps[arm]) else (0, 0)
            stream.write(init_tap_address(arm, i), tap[0])
            stream.write(init_tap_address(arm, i, True), tap[1])


IDENTITY_TAPS = [
    [(16384, 0), (0, 0)],
    [(0, 0), (0, 0)],
    [(0, 0), (0, 0)],
    [(16384, 0), (0, 0)],
]

USED_ADDRESSES = list(range(TAIL_GAIN_USED, TAIL_GAIN_USED + 8))


def step_word(mu_s, mu_t):
    return (mu_t << 4) | mu_s


# Cases

def case_workload(rng, taps_per_arm):
    delays = (3, 10, 27, 52)
    gains = [(5200, -2100), (-2600, 3000), (1900, 1300), (-900, -1500)]
    phasors = spread_phasors()
    channel = Channel(rng, delays, gains, phasors, random_mixing(rng, 0.1), noise=2)

    stream = Stream(taps_per_arm)
    stream.reset_and_wait(4)
    write_delays(stream, delays)
    write_phasors(stream, phasors)
    taps = [
        [(16384, 0), (-600, 300)],
        [(400, -200), (0, 0)],
        [(-300, 500), (0, 0)],
        [(16384, 0), (200, 600)],
    ]
    write_init_taps(stream, taps)
    write_tail_gains(stream, [(g[0] * 3 // 5, g[1] * 3 // 5) for g in gains])
    stream.write(STEP, step_word(6, 9))
    stream.write(CONTROL, 3)
    stream.idle(4)

    stream.mark("window_start")
    for b in range(320):
        stream.burst(b % 8, channel)
    stream.mark("window_end")

    stream.idle(12)
    stream.read_all(USED_ADDRESSES + [STATUS])
    return stream


def case_delays(rng, taps_per_arm):
    phasors = spread_phasors(3)
    gains = [(3000, 1500), (-2000, 1000), (1200, -2200), (-1500, -800)]
    channel = Channel(rng, (2, 5, 63, 64), gains, phasors, random_mixing(rng, 0.06), noise=1)

    stream = Stream(taps_per_arm)
    stream.reset_and_wait(4)
    write_phasors(stream, phasors)
    write_tail_gains(stream, [(g[0] // 2, g[1] // 2) for g in gains])
    stream.write(STEP, step_word(6, 8))
    settings = [
        (2, 5, 63, 64),
        (3, 6, 64, 63),
        (64, 63, 2, 3),
        (5, 2, 6, 64),
        (63, 64, 5, 6),
        (6, 3, 3, 2),
    ]
    write_delays(stream, settings[0])

    # ascending rounds, delays changed between some bursts
    order = [s for _ in range(6) for s in range(8)]
    for b, s in enumerate(order):
        if b % 5 == 4:
            write_delays(stream, settings[(b // 5) % len(settings)])
        if b % 11 == 10:
            stream.idle(1 + int(rng.random() * 9))
        stream.burst(s, channel)
    stream.read_all([DELAY, DELAY + 1, DELAY + 2, DELAY + 3])

    # descending rounds, one gap inside a burst
    order = [6, 5, 4, 3, 2, 1, 0] + [s for _ in range(5) for s in range(7, -1, -1)]
    for b, s in enumerate(order):
        if b % 4 == 3:
            write_delays(stream, settings[(b // 4 + 2) % len(settings)])
        if b % 9 == 8:
            stream.idle(1 + int(rng.random() * 6))
        after = {}
        if b == 20:
            after = {15: lambda st: st.idle(5)}
        stream.burst(s, channel, after=after)

    # delay 2 straight after a delay of 1 modulo 4, both bursts at position 0 modulo 4
    # The first burst's last pair is still waiting when the second starts, so every even symbol of the
    # second burst reads its own newest pair from the write buffer. The delays are written inside the
    # first burst, since a packet in between would drain the buffer.
    write_tail_gains(stream, [(6000, -2500), (-4500, 3500), (3500, 5000), (-5500, -3000)])
    for first, second, before in ((2, 3, (5, 9, 13, 61)), (5, 6, (61, 5, 9, 13)), (0, 1, (9, 13, 61, 5))):
        write_delays(stream, before)
        stream.burst(first, channel, after={12: lambda st: write_delays(st, (2, 2, 2, 2))})
        stream.burst(second, channel)
    stream.read_all([DELAY, DELAY + 1, DELAY + 2, DELAY + 3])

    stream.idle(4)
    stream.read_all(USED_ADDRESSES + [STATUS])
    return stream


def case_registers(rng, taps_per_arm):
    stream = Stream(taps_per_arm)
    stream.reset_and_wait(4)

    # reset values, first read in the first ready cycle
    stream.read_all(ALL_ADDRESSES)

    # every address written, then read back
    for address in ALL_ADDRESSES:
        stream.write(address, int(rng.random() * 65536))
    stream.read_all(ALL_ADDRESSES)
    stream.idle(3)

    # all ones, all zeros and alternate bits
    for pattern in (0xFFFF, 0x0000, 0x5A5A):
        for address in LISTED + [0x0D, 0x0E, 0x0F, 0x58, 0x7F]:
            if address not in (STATUS, RESTART):
                stream.write(address, pattern)
        stream.read_all(ALL_ADDRESSES)

    # delay clipping
    for value in (0, 1, 2, 3, 63, 64, 65, 100, 127, 0x0240, 0x0081, 0xFF05):
        stream.write(DELAY + int(rng.random() * 4), value)
        stream.read_all(range(DELAY, DELAY + 4))

    # initial taps beyond TAPS_PER_ARM read zero
    for arm in range(4):
        for i in range(3):
            stream.write(init_tap_address(arm, i), 0x1000 + 16 * arm + i)
            stream.write(init_tap_address(arm, i, True), 0x2000 + 16 * arm + i)
    stream.read_all(range(INIT_TAP, INIT_TAP + 24))

    # STATUS sticky bit and write 1 to clear
    stream.read(STATUS)
    channel = Channel(rng)
    stream.write(CONTROL, 3)
    write_init_taps(stream, IDENTITY_TAPS)
    stream.burst(2, channel)
    stream.burst(2, channel)
    stream.read(STATUS)
    stream.write(STATUS, 0)
    stream.read(STATUS)
    stream.write(STATUS, 0xFFFE)
    stream.read(STATUS)
    stream.write(STATUS, 1)
    stream.read(STATUS)
    stream.write(STATUS, 1)
    stream.read(STATUS)

    # TAIL_GAIN_USED after bursts, round closes on and off
    for k in range(4):
        write_tail_gain(stream, k, (1000 * (k + 1), -700 * (k + 1)))
    stream.write(STEP, step_word(6, 3))
    stream.idle(30)
    for s in (3, 4, 0, 1, 2, 0, 5):
        stream.read_all(USED_ADDRESSES)
        stream.burst(s, channel)
        stream.read_all(USED_ADDRESSES)
        stream.read_all(range(TAIL_GAIN, TAIL_GAIN + 8))
        if s == 2:
            stream.write(CONTROL, 1)
            stream.idle(2)
    stream.write(TAIL_GAIN_USED, 0x1234)
    stream.read_all(USED_ADDRESSES)

    # each register in the first ready cycle after a reset
    for address in LISTED + [0x0D, 0x7F]:
        if address == STATUS:
            stream.symbol(1, 0, start=True)
            stream.symbol(1, 0, start=True)
        elif TAIL_GAIN_USED <= address < PHASOR:
            write_tail_gain(stream, (address - TAIL_GAIN_USED) // 2, (-5000, 3000))
            stream.idle(30)
            stream.burst(int(rng.random() * 8), channel, count=2)
        else:
            stream.write(address, 0x7E05)
        stream.read(address)
        stream.idle(stream.model.latency - 3)
        stream.reset_and_wait(4)
        stream.read(address)
        stream.read(address)
        stream.idle(stream.model.latency - 3)

    # a longer reset, then the whole bank once more
    stream.reset_and_wait(9)
    stream.read_all(ALL_ADDRESSES)
    return stream


def case_reset(rng, taps_per_arm):
    phasors = spread_phasors(5)
    gains = [(2500, -1200), (-1500, 1800), (900, 700), (-400, -900)]
    channel = Channel(rng, (4, 9, 21, 40), gains, phasors, random_mixing(rng, 0.08), noise=1)

    def configure(stream):
        write_delays(stream, (4, 9, 21, 40))
        write_phasors(stream, phasors)
        write_tail_gains(stream, [(g[0] // 2, g[1] // 2) for g in gains])
        stream.write(STEP, step_word(5, 6))

    stream = Stream(taps_per_arm)
    stream.reset_and_wait(4)
    configure(stream)
    for b in range(20):
        stream.burst(b % 8, channel)

    # exactly 4 cycles of reset in mid-burst, the demultiplexer keeps streaming
    stream.burst(4, channel, count=13)
    stream.reset(4)
    stream.burst(4, channel, count=19, start=False)
    for s in (5, 6, 7, 0, 1):
        stream.burst(s, channel)
    stream.read_all([DELAY, TAIL_GAIN, STATUS] + USED_ADDRESSES)

    # a read in the last cycle before in_ready rises is dropped, one in the first is served
    stream.reset(4)
    stream.idle(6)
    stream.read(STEP)
    stream.read(DELAY)
    stream.read(STEP)
    configure(stream)
    for s in (2, 3, 4):
        stream.burst(s, channel)

    # reset in mid-round, stream restarts at subcarrier 5
    stream.burst(5, channel)
    stream.reset_and_wait(4)
    configure(stream)
    stream.write(CONTROL, 3)
    for b in range(5, 5 + 19):
        stream.burst(b % 8, channel)
        if b % 8 in (0, 1, 2):
            stream.read_all(USED_ADDRESSES)

    # reset in the middle of a burst, burst start in the first ready cycle
    stream.burst(0, channel, count=17)
    stream.reset_and_wait(4)
    stream.burst(0, channel)
    stream.burst(1, channel)

    # reset in the middle of a burst, traffic continues, burst start soon after
    stream.burst(2, channel, count=9)
    stream.reset(4)
    stream.burst(2, channel, count=9, start=False)
    for s in (2, 3, 4, 5, 6, 7, 0, 1, 2):
        stream.burst(s, channel)

    # a reset while a write, a read and a burst are in flight
    stream.burst(3, channel)
    stream.write(TAIL_GAIN, 0x0800)
    stream.read(TAIL_GAIN)
    stream.burst(4, channel, count=3)
    stream.reset(5)
    stream.burst(4, channel, count=29, start=False)
    stream.read(TAIL_GAIN)
    stream.read(STATUS)
    for s in (5, 6, 7, 0, 1):
        stream.burst(s, channel)
    stream.read_all(USED_ADDRESSES)

    # a reset of 4 cycles in each of eight phases of a burst
    for phase in range(8):
        stream.burst(phase % 8, channel, count=3 + 4 * phase)
        stream.reset(4)
        stream.burst(phase % 8, channel, count=29 - 4 * phase, start=False)
        stream.idle(max(0, 7 - (29 - 4 * phase)) + int(rng.random() * 4))
    stream.burst(3, channel)
    stream.burst(4, channel)
    return stream


def case_staging(rng, taps_per_arm):
    phasors = spread_phasors(1)
    gains = [(2800, 900), (-1700, -1400), (1000, -1600), (600, 1100)]
    channel = Channel(rng, (6, 14, 30, 45), gains, phasors, random_mixing(rng, 0.08), noise=1)

    stream = Stream(taps_per_arm)
    stream.reset_and_wait(4)
    write_delays(stream, (6, 14, 30, 45))
    write_phasors(stream, phasors)
    write_tail_gains(stream, [(g[0] // 2, g[1] // 2) for g in gains])
    stream.write(STEP, step_word(5, 7))

    def late_writes(variant):
        """Packets between the last seven symbols of a burst."""
        writes = [
            [(STEP, step_word(3, 5)), (RADIUS, 1000), (RADIUS + 1, 6000)],
            [(DELAY, 2), (DELAY + 2, 64), (RADIUS + 2, 11000), (THRESHOLD, 3000)],
            [(PHASOR + 4 * 1 + 0, phasor_word((0, 127))), (PHASOR + 4 * 2 + 1, phasor_word((-90, 90)))],
            [(init_tap_address(0, 0), 15000), (init_tap_address(0, 1, True), 900),
             (init_tap_address(3, 1), -700)],
            [(CONTROL, 2), (THRESHOLD + 1, 9000)],
            [(STEP, step_word(7, 4)), (CONTROL, 3)],
        ]
        rotate = variant % len(writes)
        after = {}
        for slot in range(6):
            chosen = writes[(slot + rotate) % len(writes)]
            after[25 + slot] = (lambda w: lambda st: [st.write(a, v & 0xFFFF) for a, v in w])(chosen)
        return after

    def restore(stream):
        write_delays(stream, (6, 14, 30, 45))
        write_phasors(stream, phasors, subcarriers=(1, 2))
        stream.write(STEP, step_word(5, 7))
        stream.write(CONTROL, 3)
        stream.write(RADIUS, 1152)
        stream.write(RADIUS + 1, 5760)
        stream.write(RADIUS + 2, 10368)
        stream.write(THRESHOLD, 3456)
        stream.write(THRESHOLD + 1, 8064)

    # first round after reset loads the initial taps everywhere
    gaps = [0, 20, 0, 20, 0, 3, 20, 0]
    for b in range(8):
        stream.burst(b, channel, after=late_writes(b) if b in (0, 1, 3, 6) else None)
        stream.idle(gaps[b])
    restore(stream)

    # later rounds, with restarts so that the initial taps are loaded again
    for b in range(8, 48):
        s = b % 8
        variant = b // 3
        if b % 3 == 0:
            stream.write(RESTART, 1 << ((s + 1) % 8))
        stream.burst(s, channel, after=late_writes(variant) if b % 2 == 0 else None)
        stream.idle(0 if b % 4 < 2 else 20)
        if b % 6 == 5:
            restore(stream)
    stream.read_all(USED_ADDRESSES + [STATUS])
    return stream


def case_tail_write(rng, taps_per_arm):
    phasors = spread_phasors(2)
    gains = [(4000, -2500), (-3000, 2000), (2000, 2500), (-1500, -1000)]
    channel = Channel(rng, (5, 12, 33, 60), gains, phasors, random_mixing(rng, 0.05), noise=1)

    stream = Stream(taps_per_arm)
    stream.reset_and_wait(4)
    write_delays(stream, (5, 12, 33, 60))
    write_phasors(stream, phasors)
    stream.write(STEP, step_word(6, 5))

    def round_of_bursts(gap_before_close, close_after=None):
        stream.burst(1, channel)
        stream.read_all(USED_ADDRESSES)
        for s in range(2, 8):
            stream.burst(s, channel)
        stream.idle(gap_before_close)
        stream.burst(0, channel, after=close_after)

    # two rounds to fill the history and the round sums
    stream.burst(0, channel)
    round_of_bursts(0)
    round_of_bursts(0)

    # a write in each of slots 1 to 12 after the close, with and without a gap
    for slot in range(1, 13):
        for gap in (0, 9):
            k = (slot + gap) % 4
            component = slot % 2
            value = int(rng.random() * 8000) - 4000
            address = TAIL_GAIN + 2 * k + component
            after = {slot - 1: lambda st, a=address, v=value: st.write(a, v)}
            round_of_bursts(gap, close_after=after)
            stream.read_all(range(TAIL_GAIN + 2 * k, TAIL_GAIN + 2 * k + 2))

    # writes in the slots just before a close
    for gap, offset in ((0, 1), (5, 1), (5, 2), (5, 4)):
        for s in range(1, 8):
            stream.burst(s, channel)
        stream.idle(gap - offset if gap > offset else 0)
        write_tail_gain(stream, offset % 4, (1500 * offset, -1200))
        stream.idle(offset - 1)
        stream.burst(0, channel)
        stream.read_all(USED_ADDRESSES[:4])
        stream.burst(1, channel)
        stream.read_all(USED_ADDRESSES)

    # subcarrier 0's burst cut off after one symbol, the next burst start in the earliest accepted slot
    # The round's commit waits for the last error of subcarrier 7's burst, some 19 cycles after the close,
    # while the next accepted start can come 32 cycles after the cut-off burst's start. A tail gain write lands
    # before, at or after the commit.
    for slot in (2, 3, 6, 10, 14, 17, 18, 19, 20, 21, 24):
        for s in range(1, 8):
            stream.burst(s, channel)
        close = stream.cycle
        stream.burst(0, channel, count=1)
        cut = pack_symbol(qam(rng))
        stream.symbol(1, cut, start=slot % 2 == 0)
        k = slot % 4
        value = int(rng.random() * 8000) - 4000
        stream.idle(slot - 2, rng)
        stream.write(TAIL_GAIN + 2 * k + slot % 2, value)
        stream.idle(close + 32 - stream.cycle, rng)
        stream.burst(1, channel)
        stream.read_all(USED_ADDRESSES)
        stream.read_all(range(TAIL_GAIN + 2 * k, TAIL_GAIN + 2 * k + 2))
        stream.write(STATUS, 1)

    # a close with tail adaptation off still ends the round
    for control in (1, 3, 3):
        for s in range(2, 8):
            stream.burst(s, channel)
        stream.write(CONTROL, control)
        stream.burst(0, channel)
        stream.burst(1, channel)
        stream.read_all(USED_ADDRESSES)
    stream.read_all(range(TAIL_GAIN, TAIL_GAIN + 8))
    return stream


def case_protocol(rng, taps_per_arm):
    phasors = spread_phasors(4)
    gains = [(2200, -900), (-1200, 1400), (800, 600), (-500, -700)]
    channel = Channel(rng, (3, 8, 19, 37), gains, phasors, random_mixing(rng, 0.06), noise=1)

    stream = Stream(taps_per_arm)
    stream.reset_and_wait(4)
    write_delays(stream, (3, 8, 19, 37))
    write_phasors(stream, phasors)
    write_tail_gains(stream, [(g[0] // 2, g[1] // 2) for g in gains])
    stream.write(STEP, step_word(5, 6))

    def clean(subcarriers):
        for s in subcarriers:
            stream.burst(s, channel)

    def status_check():
        stream.read(STATUS)
        stream.write(STATUS, 1)
        stream.read(STATUS)

    # symbols before the first burst start are dropped quietly
    stream.burst(7, channel, count=10, start=False)
    stream.read(STATUS)
    clean(range(8))
    clean(range(8))

    # lost burst start
    stream.burst(0, channel, start=False)
    stream.read(STATUS)
    clean([1, 2, 3])

    # burst start off position 0
    stream.burst(4, channel, count=17)
    stream.burst(5, channel, count=32)
    stream.idle(14)
    status_check()
    clean([5, 6, 7, 0])

    # subcarrier change inside a burst
    stream.burst(1, channel, count=12)
    stream.burst(2, channel, count=20, start=False)
    stream.idle(20)
    status_check()
    clean([2, 3, 4])

    # repeated subcarrier
    stream.burst(4, channel)
    status_check()
    clean([5, 6, 7])

    # cut off early, a new burst start 4 cycles later, the next one after 32 cycles
    stream.burst(0, channel, count=3)
    stream.symbol(0, channel.next(0), start=True)
    stream.idle(3)
    stream.burst(1, channel, count=4)
    stream.idle(21)
    stream.burst(2, channel)
    status_check()
    clean([3, 4, 5, 6, 7, 0])

    # cut off after 3 and after 5 symbols, burst starts exactly 32 cycles apart
    stream.burst(1, channel, count=3)
    stream.symbol(3, channel.next(3))
    stream.idle(28)
    stream.burst(2, channel, count=5)
    stream.symbol(2, channel.next(2), start=True)
    stream.idle(26)
    stream.burst(3, channel)
    status_check()
    clean([4, 5, 6, 7, 0, 1, 2, 3, 4])

    # a burst start 31 cycles after the last one
    stream.burst(5, channel, count=7)
    stream.symbol(5, channel.next(5), start=True)
    stream.idle(23)
    stream.burst(6, channel)
    status_check()
    stream.idle(1)
    stream.burst(6, channel, count=32)
    clean([7])

    # packets inside a burst are not symbols, a packet with burst start set is a packet
    stream.burst(0, channel, after={4: lambda st: st.add(1, 1, 1, 5, (1 << 31) | (STATUS << 24))})
    stream.read(STATUS)
    clean([1, 2, 3, 4, 5, 6, 7, 0])

    # odd cut-offs in the upper half of a 64-position block of the ring
    # A burst that starts 32 to 62 positions into a block and is cut after an odd count gives its last
    # symbol back at a position with bit 5 set, and the subcarrier's next burst reads echoes from both
    # sides of the cut. A burst that starts in the lower half runs full, which takes the next one up.
    write_tail_gains(stream, [(5000, -2000), (-3000, 4000), (2500, 2000), (-2000, -2500)])
    order = [1, 2, 3, 4, 5, 6, 7, 0]
    counts = iter(range(1, 32, 2))
    cut = set()
    b = 0
    while len(cut) < len(order):
        s = order[b % 8]
        following = order[(b + 1) % 8]
        start = stream.stored(s) % 64
        if s in cut or start < 32:
            stream.burst(s, channel)
        else:
            count = min(next(counts), 63 - start)
            stream.burst(s, channel, count=count)
            stream.symbol(following, channel.next(following))
            stream.idle(31 - count)
            cut.add(s)
        b += 1
    status_check()
    clean(order[b % 8:] + order[:b % 8])
    stream.read_all(USED_ADDRESSES)
    return stream


def case_saturation(rng, taps_per_arm):
    stream = Stream(taps_per_arm)
    stream.reset_and_wait(4)

    # rotated gains at the clip points
    diagonal = phasor_word((90, 90))
    stream.write(PHASOR + 4 * 1 + 0, diagonal)
    stream.write(PHASOR + 4 * 1 + 1, diagonal)
    write_tail_gain(stream, 0, (24576, 24576))
    write_tail_gain(stream, 1, (-24576, -24576))
    write_tail_gain(stream, 2, (32767, 32767))
    write_tail_gain(stream, 3, (-32768, 32767))
    write_delays(stream, (2, 3, 5, 64))
    channel = Channel(rng)
    for s in (1, 2, 1, 3, 1):
        stream.burst(s, channel)
    stream.read_all(USED_ADDRESSES)

    # rotated gains one below a rounding step
    # The real part of G x phi + 2^16 ends 1 below a multiple of 2^17, and G x phi - G_Q (the sum that
    # the hardware forms first) has its low 8 bits clear, so any extra low bit moves r up by one.
    write_tail_gains(stream, [(0, 0), (0, 0), (7126, 2303), (0, 0)])
    stream.write(PHASOR + 4 * 2 + 2, phasor_word((117, 49)))
    stream.write(PHASOR + 4 * 3 + 2, phasor_word((-117, -49)))
    for s in (2, 1, 2):
        stream.burst(s, channel)
    write_tail_gain(stream, 2, (-4720, 767))
    for s in (3, 1, 3):
        stream.burst(s, channel)
    stream.read_all(USED_ADDRESSES)

    # taps driven to both accumulator limits
    write_tail_gains(stream, [(0, 0)] * 4)
    for address in (RADIUS, RADIUS + 1, RADIUS + 2, THRESHOLD, THRESHOLD + 1):
        stream.write(address, 0xFFFF)
    stream.write(STEP, step_word(0, 0))
    stream.write(RESTART, 0xFF)
    stream.idle(32)
    stream.burst(4, channel)
    stream.write(init_tap_address(0, 0), -16384)
    stream.write(init_tap_address(3, 0), -16384)
    stream.write(init_tap_address(1, 1), 9000)
    stream.burst(5, channel)
    for b in range(6):
        stream.burst(4 if b % 2 == 0 else 5, channel)

    # taps driven back down by the radius error
    for address, value in ((RADIUS, 0), (RADIUS + 1, 0), (RADIUS + 2, 0)):
        stream.write(address, value)
    for b in range(6):
        stream.burst(4 if b % 2 == 0 else 5, channel)

    # a long round of constant symbols takes the round sums to the 24-bit limit
    stream.reset_and_wait(4)
    for address in (RADIUS, RADIUS + 1, RADIUS + 2, THRESHOLD, THRESHOLD + 1):
        stream.write(address, 0xFFFF)
    write_delays(stream, (2, 4, 6, 8))
    stream.write(STEP, step_word(4, 9))
    stream.write(PHASOR + 4 * 0 + 0, diagonal)
    stream.write(PHASOR + 4 * 0 + 1, phasor_word((-90, 90)))
    stream.write(PHASOR + 4 * 3 + 2, phasor_word((0, -127)))
    positive = ConstantSource(((127, 127), (127, -128)))
    negative = ConstantSource(((-128, 127), (127, -128)))
    stream.burst(0, positive)
    for b in range(84):
        stream.burst(1 + b % 2, positive if b < 70 else negative)
    stream.burst(0, positive)
    stream.burst(3, positive)
    stream.read_all(USED_ADDRESSES)

    # a short round with no step takes the tail gains to their 16-bit limits
    stream.write(STEP, step_word(4, 0))
    stream.burst(4, negative)
    stream.burst(0, negative)
    stream.read_all(USED_ADDRESSES)
    stream.burst(1, negative)
    stream.read_all(USED_ADDRESSES)
    stream.burst(3, positive)
    stream.burst(2, negative)
    return stream


# Tail convergence with equalizers settled at other phases

EQUALIZER_PHASES = {"1": (16384, 0), "-1": (-16384, 0), "j": (0, 16384), "-j": (0, -16384)}
MIXED_PHASES = [(phase, swapped) for swapped in (False, True) for phase in ("1", "-1", "j", "-j")]
UNBALANCED_PHASES = [("-1", False)] * 6 + [("1", False)] * 2
TAIL_DELAYS = (4, 13, 29, 47)
TAIL_GAINS = [(4800, -2600), (-3400, -1800), (2200, 2900), (-1600, 1300)]


def settled_taps(phase, swapped):
    """Initial taps of an equalizer at one phase, main cursor at index 0, optionally with X and Y swapped."""
    taps = [[(0, 0)] for _ in range(4)]
    for arm in ((1, 2) if swapped else (0, 3)):
        taps[arm] = [EQUALIZER_PHASES[phase]]
    return taps


def tail_stream(rng, taps_per_arm, phases, rounds):
    """Tail gains from zero, each subcarrier's equalizer held at its own phase by its initial taps.

    TAIL_GAIN_USED is read once a round, after the burst of subcarrier 1, which is the first to rotate the
    gains of the round that closed just before it. The first reading comes before any update.
    """
    phasors = spread_phasors(6)
    mixing = []
    for s in range(8):
        gain = 0.93 + 0.02 * s
        mixing.append(mixing_matrix(gain, 0.04 * (s - 3.5), complex(0.03, -0.01 * s), complex(-0.02, 0.01)))
    channel = Channel(rng, TAIL_DELAYS, TAIL_GAINS, phasors, mixing, noise=1)

    def gap(stream):
        stream.idle(1 + int(rng.random() * 4), rng)

    stream = Stream(taps_per_arm)
    stream.true_gains = TAIL_GAINS
    stream.reset_and_wait(4)
    write_delays(stream, TAIL_DELAYS)
    write_phasors(stream, phasors)
    stream.write(STEP, step_word(6, 6))
    for b in range(8 * rounds + 2):
        s = b % 8
        if b < 8:
            write_init_taps(stream, settled_taps(*phases[s]))
        if b % 8 == 2:
            stream.read_all(USED_ADDRESSES)
        after = {position: gap for position in range(31) if rng.random() < 0.1}
        stream.burst(s, channel, after=after)
        if rng.random() < 0.3:
            stream.idle(1 + int(rng.random() * 12), rng)
    stream.read_all(USED_ADDRESSES)
    return stream


def used_readings(delivered):
    """TAIL_GAIN_USED readbacks, one list of eight signed values per complete read of all eight."""
    readings = []
    values = {}
    for out in delivered:
        if not (out.out_valid and out.out_config):
            continue
        address = (out.out_data >> 32) & 0x7F
        if TAIL_GAIN_USED <= address < TAIL_GAIN_USED + 8:
            values[address - TAIL_GAIN_USED] = signed(out.out_data & 0xFFFF, 16)
            if address == TAIL_GAIN_USED + 7 and len(values) == 8:
                readings.append([values[i] for i in range(8)])
                values = {}
    return readings


def residual(reading, true_gains):
    return sum(abs(reading[2 * k + part] - true_gains[k][part]) for k in range(4) for part in range(2))


def shrinking_failure(residuals):
    """The first break of the convergence rule in tests/cases/README.rst, or None."""
    if len(residuals) < 4:
        return f"{len(residuals)} readings, at least 4 are needed"
    first = residuals[0]
    if first == 0:
        return "the first reading already holds the channel's gains"
    band = first // 8
    step = first // 32
    settled = False
    for j in range(1, len(residuals)):
        if settled and residuals[j] > band:
            return f"reading {j} left the band: {residuals[j]} > {band}"
        if not settled and residuals[j] > residuals[j - 1] - step:
            return f"reading {j} did not shrink: {residuals[j]} after {residuals[j - 1]}, step {step}"
        settled = settled or residuals[j] <= band
    if not settled:
        return f"never within the band of {band}, last {residuals[-1]}"
    return None


def case_tail_converge(rng, taps_per_arm):
    return tail_stream(rng, taps_per_arm, MIXED_PHASES, 20)


def case_restart(rng, taps_per_arm):
    phasors = spread_phasors(7)
    gains = [(2000, 1000), (-1000, 1500), (700, -800), (-300, 500)]
    channel = Channel(rng, (5, 11, 23, 41), gains, phasors, random_mixing(rng, 0.1), noise=1)

    stream = Stream(taps_per_arm)
    stream.reset_and_wait(4)
    write_delays(stream, (5, 11, 23, 41))
    write_phasors(stream, phasors)
    write_tail_gains(stream, [(g[0] // 2, g[1] // 2) for g in gains])
    taps = [
        [(15000, 800), (2500, -1500)],
        [(900, -400), (-1200, 700)],
        [(-600, 1100), (800, 1300)],
        [(15500, -500), (-2000, 1800)],
    ]
    write_init_taps(stream, taps)
    stream.write(STEP, step_word(4, 6))

    def rounds(count, first=0):
        for b in range(first, first + 8 * count):
            stream.burst(b % 8, channel)

    rounds(3)

    # restart during the burst of its subcarrier
    stream.burst(0, channel)
    stream.burst(1, channel, after={9: lambda st: st.write(RESTART, 1 << 1)})
    rounds(2, 2)
    stream.burst(0, channel)
    stream.burst(1, channel)

    # restart just after the burst, before its write-back
    stream.burst(2, channel)
    stream.write(RESTART, 1 << 2)
    rounds(2, 3)
    stream.burst(0, channel)
    stream.burst(1, channel)
    stream.burst(2, channel)

    # restart in the last slot of the burst and just after, with no gap
    stream.burst(3, channel, after={30: lambda st: st.write(RESTART, 1 << 3)})
    stream.burst(4, channel)
    stream.write(RESTART, 1 << 4)
    rounds(2, 5)

    # restart while the block is idle, several subcarriers at once
    stream.idle(60)
    stream.write(RESTART, 0b10100001)
    stream.idle(10)
    rounds(2, 5)

    # restart of a subcarrier twice, and of one with the next burst already open
    stream.write(RESTART, 1 << 6)
    stream.burst(5, channel, after={3: lambda st: st.write(RESTART, 1 << 6)})
    stream.burst(6, channel, after={0: lambda st: st.write(RESTART, 1 << 6)})
    rounds(2, 7)

    # restart of the subcarrier whose burst just ended, 10 to 16 cycles after its last symbol, in both tap sets
    # One of these cycles finds the departing set drained and waiting for its write-back, which has not begun.
    for b in range(7, 7 + 14):
        s = b % 8
        stream.burst(s, channel)
        stream.idle(10 + (b - 7) // 2)
        stream.write(RESTART, 1 << s)
    rounds(1, 7 + 14)
    return stream


def case_gaps(rng, taps_per_arm):
    phasors = spread_phasors(5)
    gains = [(3000, -1800), (-2200, 1600), (1500, 1100), (-800, -1200)]
    channel = Channel(rng, (2, 9, 26, 55), gains, phasors, random_mixing(rng, 0.1), noise=2)

    stream = Stream(taps_per_arm)
    stream.reset_and_wait(4)
    write_delays(stream, (2, 9, 26, 55))
    write_phasors(stream, phasors)
    write_tail_gains(stream, [(g[0] // 2, g[1] // 2) for g in gains])
    stream.write(STEP, step_word(4, 6))
    addresses = [CONTROL, STEP, DELAY, RADIUS, TAIL_GAIN, TAIL_GAIN_USED, PHASOR + 5, INIT_TAP, STATUS]

    def filler(stream):
        for _ in range(1 + int(rng.random() * 10)):
            if rng.random() < 0.3:
                stream.read(addresses[int(rng.random() * len(addresses))])
            else:
                stream.idle(1, rng)

    for b in range(56):
        s = b % 8
        if b == 3:
            after = {4: lambda st: st.idle(3)}
        else:
            after = {}
            for position in range(31):
                if rng.random() < 0.25:
                    after[position] = filler
        stream.burst(s, channel, after=after)
        if rng.random() < 0.5:
            filler(stream)

    # three idle cycles after symbol 4, then full rate for comparison
    for b in range(56, 72):
        after = {4: lambda st: st.idle(3)} if b % 2 else {}
        stream.burst(b % 8, channel, after=after)
    stream.read_all(USED_ADDRESSES + [STATUS])
    return stream


ALL_SIZES = (1, 2, 3)

CASES = [
    ("workload", 1, case_workload, ALL_SIZES),
    ("delays", 2, case_delays, ALL_SIZES),
    ("registers", 3, case_registers, ALL_SIZES),
    ("reset", 4, case_reset, (2,)),
    ("staging", 5, case_staging, ALL_SIZES),
    ("tail_write", 6, case_tail_write, (2,)),
    ("protocol", 7, case_protocol, (2,)),
    ("saturation", 8, case_saturation, (2,)),
    ("tail_converge", 9, case_tail_converge, ALL_SIZES),
    ("restart", 10, case_restart, ALL_SIZES),
    ("gaps", 11, case_gaps, (2,)),
]


# Vector files

def size_folder(root, taps_per_arm):
    """The default size's vectors sit in the case folder itself, the others in taps1/ and taps3/."""
    if taps_per_arm == DEFAULT_TAPS:
        return root
    return os.path.join(root, f"taps{taps_per_arm}")


def run_model(stream, tail_through_taps=True):
    model = BalasReqModel(stream.taps_per_arm, tail_through_taps)
    first_low = next(i for i, word in enumerate(stream.words) if not word[0])
    lines = []
    outputs = []
    for cycle, word in enumerate(stream.words):
        out = model.step(*word)
        outputs.append(out)
        check = int(cycle >= first_low + 4)
        value = (
            (check << 47) | (out.in_ready << 46) | (out.out_valid << 45) | (out.out_config << 44)
            | (out.out_burst_start << 43) | (out.out_subcarrier << 40) | out.out_data
        )
        lines.append(f"{value:012x}")
    return lines, outputs, model


def build_case(name, seed, function, taps_per_arm, tail_through_taps=True):
    stream = function(random.Random(seed), taps_per_arm)
    stream.idle(BalasReqModel(taps_per_arm).latency + 4)
    if stream.words[0][0] or any(word[0] for word in stream.words[:4]):
        raise RuntimeError(f"{name}: the case must start with 4 cycles of reset")
    inputs = []
    for rst_n, valid, config, start, subcarrier, data in stream.words:
        value = (rst_n << 38) | (valid << 37) | (config << 36) | (start << 35) | (subcarrier << 32) | data
        inputs.append(f"{value:010x}")
    # The end marker carries the size, so the bench can refuse another size's vectors
    inputs.append(f"{(1 << 39) | taps_per_arm:010x}")
    outputs, delivered, model = run_model(stream, tail_through_taps)
    if len(stream.words) >= 60000:
        raise RuntimeError(f"{name}: {len(stream.words)} cycles is too long")
    return stream, inputs, outputs, delivered, model


def write_case(folder, name, seed, stream, inputs, outputs, rule):
    header = (
        f"// Generated by model/gen_cases.py (case {name}, seed {seed}, TAPS_PER_ARM {stream.taps_per_arm}{rule})\n"
    )
    files = [("in", inputs), ("out", outputs)]
    if stream.true_gains is not None:
        gains = [f"{stream.true_gains[k][part] & 0xFFFF:04x}" for k in range(4) for part in range(2)]
        files.append(("gains", gains))
    for suffix, lines in files:
        with open(os.path.join(folder, f"{name}.{suffix}.hex"), "w") as handle:
            handle.write(header)
            handle.write("\n".join(lines) + "\n")
    return [f"{name}.{suffix}.hex" for suffix, _ in files]


def summary(name, stream, delivered):
    symbols = sum(1 for out in delivered if out.out_valid and not out.out_config)
    readbacks = sum(1 for out in delivered if out.out_valid and out.out_config)
    text = (
        f"{name:14s} T{stream.taps_per_arm} {len(stream.words):6d} cycles  {symbols:6d} symbols out"
        f"  {readbacks:5d} readbacks"
    )
    if "window_start" in stream.marks:
        start, end = stream.marks["window_start"], stream.marks["window_end"]
        window = sum(1 for word in stream.words[start:end] if word[1] and not word[2])
        latency = BalasReqModel(stream.taps_per_arm).latency
        out_cycles = [c for c in range(start + latency, end + latency) if delivered[c].out_valid]
        text += (
            f"\n{'':17s} window: {window} symbols in {end - start} cycles offered"
            f" (cycles {start} to {end - 1}), delivered in cycles {out_cycles[0]} to {out_cycles[-1]}"
        )
    if stream.true_gains is not None:
        residuals = [residual(reading, stream.true_gains) for reading in used_readings(delivered)]
        text += f"\n{'':17s} residual echo by round: {' '.join(str(r) for r in residuals)}"
    return text


def documented_cycles(name, taps_per_arm):
    """Cycle count in the case table of tests/cases/README.rst, by the column of the size."""
    with open(os.path.join(CASE_FOLDER, "README.rst")) as handle:
        lines = handle.read().splitlines()
    for index, line in enumerate(lines):
        if line.strip() == f"* - {name}":
            cells = []
            for following in lines[index + 1:]:
                if following.strip().startswith("* -") or not following.strip():
                    break
                if following.strip().startswith("- "):
                    cells.append(following.strip()[2:])
            # cells: purpose, then the cycles at TAPS_PER_ARM 1, 2 and 3
            if len(cells) == 4 and cells[taps_per_arm].isdigit():
                return int(cells[taps_per_arm])
            return None
    return None


def generate(cases, sizes, root, check, tail_through_taps):
    different = []
    rule = "" if tail_through_taps else ", frozen tail rule"
    for name, seed, function, case_sizes in cases:
        for taps_per_arm in sizes:
            if taps_per_arm not in case_sizes:
                continue
            stream, inputs, outputs, delivered, _ = build_case(name, seed, function, taps_per_arm, tail_through_taps)
            folder = size_folder(root, taps_per_arm)
            os.makedirs(folder, exist_ok=True)
            written = write_case(folder, name, seed, stream, inputs, outputs, rule)
            print(summary(name, stream, delivered))
            if stream.true_gains is not None and tail_through_taps:
                residuals = [residual(reading, stream.true_gains) for reading in used_readings(delivered)]
                failure = shrinking_failure(residuals)
                if failure:
                    different.append(f"{name} at TAPS_PER_ARM {taps_per_arm} does not converge in the model ({failure})")
            if check:
                if documented_cycles(name, taps_per_arm) != len(stream.words):
                    different.append(f"README.rst cycles of {name} at TAPS_PER_ARM {taps_per_arm}")
                for file_name in written:
                    committed = os.path.join(size_folder(CASE_FOLDER, taps_per_arm), file_name)
                    fresh = os.path.join(folder, file_name)
                    if not os.path.exists(committed) or not filecmp.cmp(committed, fresh, shallow=False):
                        different.append(os.path.relpath(committed, CASE_FOLDER))

    if different:
        print("problems: " + ", ".join(different))
        return 1
    if check:
        print("committed vectors match the model")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true", help="regenerate into a temporary folder and compare")
    parser.add_argument("--only", nargs="*", help="case names")
    parser.add_argument("--sizes", nargs="*", type=int, default=list(ALL_SIZES), help="TAPS_PER_ARM values")
    parser.add_argument("--out", help="write into this folder instead of tests/cases")
    parser.add_argument(
        "--frozen-tail", action="store_true",
        help="correlate e instead of t, the frozen design's rule, for the bench's negative control only",
    )
    arguments = parser.parse_args()

    cases = [case for case in CASES if not arguments.only or case[0] in arguments.only]
    tail_through_taps = not arguments.frozen_tail
    if arguments.check:
        if arguments.out or arguments.frozen_tail:
            parser.error("--check compares the committed vectors and takes neither --out nor --frozen-tail")
        with tempfile.TemporaryDirectory(prefix="balas_cases_") as folder:
            return generate(cases, arguments.sizes, folder, True, tail_through_taps)
    if arguments.frozen_tail and not arguments.out:
        parser.error("--frozen-tail writes only into a folder given by --out")
    return generate(cases, arguments.sizes, arguments.out or CASE_FOLDER, False, tail_through_taps)


if __name__ == "__main__":
    sys.exit(main())
