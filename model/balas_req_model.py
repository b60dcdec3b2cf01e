"""Bit-exact reference model of Balas-REQ, stepped once per clock cycle."""

from collections import namedtuple

Outputs = namedtuple(
    "Outputs",
    "in_ready out_valid out_config out_burst_start out_subcarrier out_data",
)

IDLE = (0, 0, 0, 0, 0)

SUBCARRIERS = 8
ECHO_TAPS = 4
ARMS = 4
BURST_LENGTH = 32
BURST_SPACING = 32
LOOP_CYCLES = 8
MIN_DELAY = 2
MAX_DELAY = 64

# Arms xx, xy, yx, yy as (output polarization, input polarization), X = 0
ARM_POLARIZATIONS = ((0, 0), (0, 1), (1, 0), (1, 1))


# Arithmetic

def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def shift_right(value, shift):
    return value >> shift


def round_half_up(value, shift):
    return shift_right(value + (1 << (shift - 1)), shift)


def step_size(value, shift):
    if shift == 0:
        return value
    return round_half_up(value, shift)


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


def cadd(a, b):
    return (a[0] + b[0], a[1] + b[1])


def csub(a, b):
    return (a[0] - b[0], a[1] - b[1])


def cmap(function, a):
    return (function(a[0]), function(a[1]))


ZERO = (0, 0)


# Word formats

def unpack_symbol(data):
    return (
        (signed(data >> 24, 8), signed(data >> 16, 8)),
        (signed(data >> 8, 8), signed(data, 8)),
    )


def pack_symbol(symbol):
    word = 0
    for polarization in symbol:
        for component in polarization:
            word = (word << 8) | (component & 0xFF)
    return word


def pack_output(y):
    word = 0
    for polarization in y:
        for component in polarization:
            word = (word << 10) | (component & 0x3FF)
    return word


def unpack_output(data):
    return (
        (signed(data >> 30, 10), signed(data >> 20, 10)),
        (signed(data >> 10, 10), signed(data, 10)),
    )


def latency(taps_per_arm):
    front_end = max(6, 2 * taps_per_arm + 2)
    return front_end + 4


# Registers

CONTROL = 0x00
STATUS = 0x01
RESTART = 0x02
STEP = 0x03
DELAY = 0x04
RADIUS = 0x08
THRESHOLD = 0x0B
TAIL_GAIN = 0x10
TAIL_GAIN_USED = 0x18
PHASOR = 0x20
INIT_TAP = 0x40


def init_tap_address(arm, i, imaginary=False):
    return INIT_TAP + 2 * (3 * arm + i) + int(imaginary)


class Registers:
    """Register bank as seen by packets, values held as unsigned fields."""

    def __init__(self, taps_per_arm):
        self.taps_per_arm = taps_per_arm
        self.reset()

    def reset(self):
        self.control = 0x0003
        self.step = 0x00A6
        self.delay = [8, 16, 24, 32]
        self.radius = [1152, 5760, 10368]
        self.threshold = [3456, 8064]
        self.tail_gain = [[0, 0] for _ in range(ECHO_TAPS)]
        self.phasor = [[0x7F00] * ECHO_TAPS for _ in range(SUBCARRIERS)]
        self.init_tap = [[[0, 0] for _ in range(3)] for _ in range(ARMS)]
        self.init_tap[0][0][0] = 16384
        self.init_tap[3][0][0] = 16384

    def write(self, address, value):
        # CONTROL, STEP and DELAY keep only their defined bits.
        if address == CONTROL:
            self.control = value & 0x3
        elif address == STEP:
            self.step = value & 0xFF
        elif DELAY <= address < DELAY + ECHO_TAPS:
            self.delay[address - DELAY] = min(max(value & 0x7F, MIN_DELAY), MAX_DELAY)
        elif RADIUS <= address < RADIUS + 3:
            self.radius[address - RADIUS] = value
        elif THRESHOLD <= address < THRESHOLD + 2:
            self.threshold[address - THRESHOLD] = value
        elif TAIL_GAIN <= address < TAIL_GAIN_USED:
            offset = address - TAIL_GAIN
            self.tail_gain[offset // 2][offset % 2] = value
        elif PHASOR <= address < INIT_TAP:
            offset = address - PHASOR
            self.phasor[offset // 4][offset % 4] = value
        elif INIT_TAP <= address < INIT_TAP + 24:
            offset = address - INIT_TAP
            tap = offset // 2
            arm, i = divmod(tap, 3)
            if i < self.taps_per_arm:
                self.init_tap[arm][i][offset % 2] = value

    def read(self, address):
        if address == CONTROL:
            return self.control
        if address == STEP:
            return self.step
        if DELAY <= address < DELAY + ECHO_TAPS:
            return self.delay[address - DELAY]
        if RADIUS <= address < RADIUS + 3:
            return self.radius[address - RADIUS]
        if THRESHOLD <= address < THRESHOLD + 2:
            return self.threshold[address - THRESHOLD]
        if TAIL_GAIN <= address < TAIL_GAIN_USED:
            offset = address - TAIL_GAIN
            return self.tail_gain[offset // 2][offset % 2]
        if PHASOR <= address < INIT_TAP:
            offset = address - PHASOR
            return self.phasor[offset // 4][offset % 4]
        if INIT_TAP <= address < INIT_TAP + 24:
            offset = address - INIT_TAP
            arm, i = divmod(offset // 2, 3)
            if i < self.taps_per_arm:
                return self.init_tap[arm][i][offset % 2]
        return 0

    def phasors(self, subcarrier):
        return [
            (signed(word >> 8, 8), signed(word, 8))
            for word in self.phasor[subcarrier]
        ]

    def init_taps(self):
        return [
            (signed(self.init_tap[arm][i][0], 16), signed(self.init_tap[arm][i][1], 16))
            for arm in range(ARMS)
            for i in range(self.taps_per_arm)
        ]


class BurstSettings:
    """Snapshot taken in S1 at an accepted burst start, used by the whole burst."""

    def __init__(self, registers, subcarrier):
        self.short_enable = bool(registers.control & 1)
        self.tail_enable = bool(registers.control & 2)
        self.mu_s = registers.step & 0xF
        self.mu_t = (registers.step >> 4) & 0xF
        self.delays = list(registers.delay)
        self.radius = list(registers.radius)
        self.threshold = list(registers.threshold)
        self.phasors = registers.phasors(subcarrier)
        self.init_taps = registers.init_taps()


# Echo cancellation

def rotated_gain(gain, phasor):
    product = cmul(gain, phasor)
    return cmap(lambda v: sat(round_half_up(v, 17), 6), product)


def cancel_echoes(symbol, gains, samples):
    u = []
    for p in range(2):
        echo = ZERO
        for k in range(ECHO_TAPS):
            echo = cadd(echo, cmul(gains[k], samples[k][p]))
        scaled = cmap(lambda v: 32 * v, symbol[p])
        u.append(cmap(lambda v: sat(round_half_up(v, 3), 10), csub(scaled, echo)))
    return tuple(u)


# Short equalizer

def rounded_tap(tap):
    return cmap(lambda v: sat(round_half_up(v, 8), 8), tap)


def equalize(taps, line, taps_per_arm):
    """line[i] is u[n - i] as (X, Y)."""
    h = [rounded_tap(tap) for tap in taps]
    y = []
    for output in range(2):
        total = ZERO
        for arm, (arm_output, arm_input) in enumerate(ARM_POLARIZATIONS):
            if arm_output != output:
                continue
            for i in range(taps_per_arm):
                total = cadd(total, cmul(h[taps_per_arm * arm + i], line[i][arm_input]))
        y.append(cmap(lambda v: sat(round_half_up(v, 6), 10), total))
    return tuple(y)


# Radius-directed error

def radius_error(y, radius, threshold):
    e = []
    for p in range(2):
        q = y[p][0] ** 2 + y[p][1] ** 2
        if q < 16 * threshold[0]:
            r = radius[0]
        elif q < 16 * threshold[1]:
            r = radius[1]
        else:
            r = radius[2]
        d_s = shift_right(16 * r - q, 6)
        e.append(cmap(lambda v: sat(round_half_up(v * d_s, 14), 4), y[p]))
    return tuple(e)


# Short tap update

def tap_steps(e, line, settings, taps_per_arm):
    steps = []
    for arm_output, arm_input in ARM_POLARIZATIONS:
        for i in range(taps_per_arm):
            if settings.short_enable:
                v = cmul(e[arm_output], conj(line[i][arm_input]))
                steps.append(cmap(lambda c: step_size(c, settings.mu_s), v))
            else:
                steps.append(ZERO)
    return steps


# Tail correlation

def main_taps(h, taps_per_arm):
    """Index-0 tap of each arm, rounded to 4 bits (1.0 is 4)."""
    return [cmap(lambda v: sat(shift_right(v + 8, 4), 4), h[taps_per_arm * arm]) for arm in range(ARMS)]


def tail_error(e, w):
    """t = W^H e, with W = [[w_xx, w_xy], [w_yx, w_yy]] the main taps."""
    t_x = cadd(cmul(conj(w[0]), e[0]), cmul(conj(w[2]), e[1]))
    t_y = cadd(cmul(conj(w[1]), e[0]), cmul(conj(w[3]), e[1]))
    return tuple(cmap(lambda v: sat(round_half_up(v, 2), 4), t) for t in (t_x, t_y))


def correlate(e, samples):
    terms = ZERO
    for p in range(2):
        terms = cadd(terms, cmul(e[p], conj(samples[p])))
    return terms


def burst_contribution(burst_sum, phasor):
    product = cmul(burst_sum, conj(phasor))
    return cmap(lambda v: round_half_up(v, 7), product)


class Burst:
    """One accepted burst with its own tap set, from its start to its write-back."""

    def __init__(self, subcarrier, start_cycle, settings, taps, line, gains, restart_count):
        self.subcarrier = subcarrier
        self.start_cycle = start_cycle
        self.settings = settings
        self.taps = list(taps)
        self.line = list(line)
        self.gains = gains
        self.restart_count = restart_count
        self.pending = []
        self.count = 0
        self.burst_sum = [ZERO] * ECHO_TAPS

    def apply_updates(self, last_cycle=None):
        while self.pending and (last_cycle is None or self.pending[0][0] <= last_cycle):
            _, steps = self.pending.pop(0)
            self.taps = [
                cmap(lambda v: sat(v, 16), cadd(tap, step))
                for tap, step in zip(self.taps, steps)
            ]


class BalasReqModel:
    def __init__(self, taps_per_arm=2, tail_through_taps=True):
        if not 1 <= taps_per_arm <= 3:
            raise ValueError("TAPS_PER_ARM must be 1 to 3")
        self.taps_per_arm = taps_per_arm
        # False gives the rule of the frozen design, which correlates e itself (a negative control only)
        self.tail_through_taps = tail_through_taps
        self.latency = latency(taps_per_arm)
        self.registers = Registers(taps_per_arm)
        self.cycle = 0
        self.reset_pin = [0, 0, 0, 0]
        self.scheduled = {}
        self.store = [None] * SUBCARRIERS
        self.reset()

    # Reset

    def reset(self):
        self.registers.reset()
        self.protocol_error = False
        self.burst = None
        self.last_subcarrier = None
        self.last_start_cycle = None
        self.history = [[] for _ in range(SUBCARRIERS)]
        self.tap_valid = [False] * SUBCARRIERS
        self.restart_count = [0] * SUBCARRIERS
        self.saved = [[(ZERO, ZERO)] * (self.taps_per_arm - 1) for _ in range(SUBCARRIERS)]
        self.gain = [ZERO] * ECHO_TAPS
        self.gain_used = [ZERO] * ECHO_TAPS
        self.round_sum = [ZERO] * ECHO_TAPS
        self.round_open = False

    def step(self, rst_n, in_valid, in_config, in_burst_start, in_subcarrier, in_data):
        cycle = self.cycle
        self.reset_pin = self.reset_pin[1:] + [int(bool(rst_n))]
        in_ready = self.reset_pin[0]

        # A low pin reaches the leaf registers 3 cycles later, and the output
        # flags clear at the end of that cycle. Words still in the pipeline
        # then are lost, and the state they changed is wiped with the rest.
        if not rst_n:
            self.reset()
            for when in [t for t in self.scheduled if t >= cycle + 4]:
                del self.scheduled[when]

        # A word needs in_ready high and no reset at the pin since then.
        if in_valid and all(self.reset_pin):
            word = self.accept(cycle, in_config, in_burst_start, in_subcarrier, in_data)
            if word is not None:
                self.scheduled[cycle + self.latency] = word

        self.cycle += 1
        return Outputs(in_ready, *self.scheduled.pop(cycle, IDLE))

    def accept(self, cycle, in_config, in_burst_start, in_subcarrier, in_data):
        in_data &= 0xFFFFFFFF
        if in_config:
            return self.packet(in_data)
        return self.symbol(cycle, bool(in_burst_start), in_subcarrier & 7, in_data)

    # Configuration packets

    def packet(self, data):
        address = (data >> 24) & 0x7F
        value = data & 0xFFFF
        if data >> 31:
            return (1, 1, 0, 0, (address << 32) | self.read(address))
        self.write(address, value)
        return None

    def read(self, address):
        if address == STATUS:
            return int(self.protocol_error)
        if TAIL_GAIN_USED <= address < PHASOR:
            offset = address - TAIL_GAIN_USED
            return self.gain_used[offset // 2][offset % 2] & 0xFFFF
        return self.registers.read(address)

    def write(self, address, value):
        if address == STATUS:
            if value & 1:
                self.protocol_error = False
        elif address == RESTART:
            self.restart(value & 0xFF)
        elif TAIL_GAIN <= address < TAIL_GAIN_USED:
            # Reads return the written value, while the working gain also
            # takes the round updates.
            self.registers.write(address, value)
            offset = address - TAIL_GAIN
            gain = list(self.gain[offset // 2])
            gain[offset % 2] = signed(value, 16)
            self.gain[offset // 2] = tuple(gain)
        else:
            self.registers.write(address, value)

    # Burst framing

    def symbol(self, cycle, start, subcarrier, data):
        if self.burst is not None:
            if start or subcarrier != self.burst.subcarrier:
                self.protocol_error = True
                self.end_burst(cut_off=True)
                return None
        else:
            if not start:
                return None
            too_soon = (
                self.last_start_cycle is not None
                and cycle - self.last_start_cycle < BURST_SPACING
            )
            if subcarrier == self.last_subcarrier or too_soon:
                self.protocol_error = True
                return None
            self.start_burst(cycle, subcarrier)
        return self.filter(cycle, unpack_symbol(data))

    def start_burst(self, cycle, subcarrier):
        settings = BurstSettings(self.registers, subcarrier)
        if self.tap_valid[subcarrier]:
            taps = self.store[subcarrier]
            line = self.saved[subcarrier]
        else:
            taps = settings.init_taps
            line = [(ZERO, ZERO)] * (self.taps_per_arm - 1)
        gains = [rotated_gain(self.gain[k], settings.phasors[k]) for k in range(ECHO_TAPS)]
        self.gain_used = list(self.gain)
        self.burst = Burst(
            subcarrier, cycle, settings, taps, line, gains, self.restart_count[subcarrier]
        )
        self.last_subcarrier = subcarrier
        self.last_start_cycle = cycle

        # The closing burst has already taken its rotated gains above.
        if subcarrier == 0:
            self.close_round(settings)

    def filter(self, cycle, symbol):
        burst = self.burst
        settings = burst.settings
        history = self.history[burst.subcarrier]
        n = len(history)
        position = burst.count

        burst.apply_updates(cycle - LOOP_CYCLES)

        samples = []
        for delay in settings.delays:
            samples.append(history[n - delay] if n >= delay else (ZERO, ZERO))
        u = cancel_echoes(symbol, burst.gains, samples)

        line = [u] + burst.line
        y = equalize(burst.taps, line, self.taps_per_arm)
        e = radius_error(y, settings.radius, settings.threshold)

        burst.pending.append((cycle, tap_steps(e, line, settings, self.taps_per_arm)))
        if self.tail_through_taps:
            h = [rounded_tap(tap) for tap in burst.taps]
            t = tail_error(e, main_taps(h, self.taps_per_arm))
        else:
            t = e
        for k in range(ECHO_TAPS):
            burst.burst_sum[k] = cadd(burst.burst_sum[k], correlate(t, samples[k]))

        history.append(symbol)
        burst.line = line[: self.taps_per_arm - 1]
        burst.count += 1
        if burst.count == BURST_LENGTH:
            self.end_burst(cut_off=False)
        return (1, 0, int(position == 0), burst.subcarrier, pack_output(y))

    def end_burst(self, cut_off):
        burst = self.burst
        subcarrier = burst.subcarrier
        self.burst = None

        # Tap store write-back
        burst.apply_updates()
        self.store[subcarrier] = burst.taps
        self.saved[subcarrier] = burst.line
        if self.restart_count[subcarrier] == burst.restart_count:
            self.tap_valid[subcarrier] = True

        # Burst sums into the round
        for k in range(ECHO_TAPS):
            contribution = burst_contribution(burst.burst_sum[k], burst.settings.phasors[k])
            if self.round_open:
                contribution = cadd(self.round_sum[k], contribution)
            self.round_sum[k] = cmap(lambda v: sat(v, 24), contribution)
        self.round_open = True

        # History keeps whole pairs only
        if cut_off and burst.count % 2:
            self.history[subcarrier].pop()

    # Tail gains

    def close_round(self, settings):
        if self.round_open and settings.tail_enable:
            for k in range(ECHO_TAPS):
                update = cmap(lambda v: step_size(v, settings.mu_t), self.round_sum[k])
                self.gain[k] = cmap(lambda v: sat(v, 16), csub(self.gain[k], update))
        self.round_open = False

    # Tap store restart

    def restart(self, mask):
        for subcarrier in range(SUBCARRIERS):
            if mask >> subcarrier & 1:
                self.tap_valid[subcarrier] = False
                self.restart_count[subcarrier] += 1
