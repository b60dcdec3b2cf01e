diff --git a/model/balas_req_model.py b/model/balas_req_model.py
index dfcbbf0..1f9634c 100644
--- a/model/balas_req_model.py
+++ b/model/balas_req_model.py
@@ -16,7 +16,10 @@ BURST_LENGTH = 32
 BURST_SPACING = 32
 LOOP_CYCLES = 8
 MIN_DELAY = 2
-MAX_DELAY = 64
+
+# History ring depth and echo delay bound of each release
+RELEASE_2_1_HISTORY = (128, 64)
+LONG_REACH_HISTORY = (256, 128)
 
 # Arms xx, xy, yx, yy as (output polarization, input polarization), X = 0
 ARM_POLARIZATIONS = ((0, 0), (0, 1), (1, 0), (1, 1))
@@ -130,11 +133,18 @@ def init_tap_address(arm, i, imaginary=False):
     return INIT_TAP + 2 * (3 * arm + i) + int(imaginary)
 
 
+def delay_field_mask(max_delay):
+    """The DELAY registers keep the narrowest field that holds the bound (bits 6:0 for 64, 7:0 for 128)."""
+    return (1 << max_delay.bit_length()) - 1
+
+
 class Registers:
     """Register bank as seen by packets, values held as unsigned fields."""
 
-    def __init__(self, taps_per_arm):
+    def __init__(self, taps_per_arm, max_delay=LONG_REACH_HISTORY[1]):
         self.taps_per_arm = taps_per_arm
+        self.max_delay = max_delay
+        self.delay_mask = delay_field_mask(max_delay)
         self.reset()
 
     def reset(self):
@@ -156,7 +166,7 @@ class Registers:
         elif address == STEP:
             self.step = value & 0xFF
         elif DELAY <= address < DELAY + ECHO_TAPS:
-            self.delay[address - DELAY] = min(max(value & 0x7F, MIN_DELAY), MAX_DELAY)
+            self.delay[address - DELAY] = min(max(value & self.delay_mask, MIN_DELAY), self.max_delay)
         elif RADIUS <= address < RADIUS + 3:
             self.radius[address - RADIUS] = value
         elif THRESHOLD <= address < THRESHOLD + 2:
@@ -363,15 +373,39 @@ class Burst:
             ]
 
 
+class History:
+    """One subcarrier's ring with its count of stored positions, which masks the unwritten ones."""
+
+    def __init__(self, depth):
+        self.depth = depth
+        self.ring = [(ZERO, ZERO)] * depth
+        self.stored = 0
+
+    def sample(self, delay):
+        if self.stored < delay:
+            return (ZERO, ZERO)
+        return self.ring[(self.stored - delay) % self.depth]
+
+    def append(self, symbol):
+        self.ring[self.stored % self.depth] = symbol
+        self.stored += 1
+
+    def give_back(self):
+        self.stored -= 1
+
+
 class BalasReqModel:
-    def __init__(self, taps_per_arm=2, tail_through_taps=True):
+    def __init__(self, taps_per_arm=2, tail_through_taps=True, history=LONG_REACH_HISTORY):
         if not 1 <= taps_per_arm <= 3:
             raise ValueError("TAPS_PER_ARM must be 1 to 3")
+        self.ring_depth, self.max_delay = history
+        if not MIN_DELAY <= self.max_delay <= self.ring_depth:
+            raise ValueError("the delay bound must lie within the history ring")
         self.taps_per_arm = taps_per_arm
         # False gives the rule of the frozen design, which correlates e itself (a negative control only)
         self.tail_through_taps = tail_through_taps
         self.latency = latency(taps_per_arm)
-        self.registers = Registers(taps_per_arm)
+        self.registers = Registers(taps_per_arm, self.max_delay)
         self.cycle = 0
         self.reset_pin = [0, 0, 0, 0]
         self.scheduled = {}
@@ -388,7 +422,7 @@ class BalasReqModel:
         self.burst = None
         self.last_subcarrier = None
         self.last_start_cycle = None
-        self.history = [[] for _ in range(SUBCARRIERS)]
+        self.history = [History(self.ring_depth) for _ in range(SUBCARRIERS)]
         self.tap_valid = [False] * SUBCARRIERS
         self.restart_count = [0] * SUBCARRIERS
         self.saved = [[(ZERO, ZERO)] * (self.taps_per_arm - 1) for _ in range(SUBCARRIERS)]
@@ -509,14 +543,11 @@ class BalasReqModel:
         burst = self.burst
         settings = burst.settings
         history = self.history[burst.subcarrier]
-        n = len(history)
         position = burst.count
 
         burst.apply_updates(cycle - LOOP_CYCLES)
 
-        samples = []
-        for delay in settings.delays:
-            samples.append(history[n - delay] if n >= delay else (ZERO, ZERO))
+        samples = [history.sample(delay) for delay in settings.delays]
         u = cancel_echoes(symbol, burst.gains, samples)
 
         line = [u] + burst.line
@@ -562,7 +593,7 @@ class BalasReqModel:
 
         # History keeps whole pairs only
         if cut_off and burst.count % 2:
-            self.history[subcarrier].pop()
+            self.history[subcarrier].give_back()
 
     # Tail gains
 
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 416ff26..aed6c09 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -16,6 +16,8 @@ from balas_req_model import (  # noqa: E402
     CONTROL,
     DELAY,
     INIT_TAP,
+    LONG_REACH_HISTORY,
+    MIN_DELAY,
     PHASOR,
     RADIUS,
     RESTART,
@@ -24,7 +26,9 @@ from balas_req_model import (  # noqa: E402
     TAIL_GAIN,
     TAIL_GAIN_USED,
     THRESHOLD,
+    ZERO,
     BalasReqModel,
+    History,
     cancel_echoes,
     clip_bits,
     cmul,
@@ -38,6 +42,7 @@ from balas_req_model import (  # noqa: E402
 )
 
 DEFAULT_TAPS = 2
+HISTORY = LONG_REACH_HISTORY
 LEVELS = (-72, -24, 24, 72)
 ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
 CASE_FOLDER = os.path.join(ROOT, "tests", "cases")
@@ -46,14 +51,17 @@ CASE_FOLDER = os.path.join(ROOT, "tests", "cases")
 # Input stream
 
 class Stream:
-    def __init__(self, taps_per_arm):
+    def __init__(self, taps_per_arm, history=HISTORY):
         self.taps_per_arm = taps_per_arm
+        self.history = history
         self.words = []
         self.reset_left = 0
         self.marks = {}
         self.expected_reads = []
+        self.checks = []
+        self.fault_counts = {}
         self.true_gains = None
-        self.model = BalasReqModel(taps_per_arm)
+        self.model = BalasReqModel(taps_per_arm, history=history)
 
     def add(self, valid=0, config=0, start=0, subcarrier=0, data=0):
         rst_n = 0 if self.reset_left else 1
@@ -72,7 +80,7 @@ class Stream:
         """Positions that the subcarrier's history holds after the words so far."""
         for word in self.words[self.model.cycle:]:
             self.model.step(*word)
-        return len(self.model.history[subcarrier])
+        return self.model.history[subcarrier].stored
 
     def register(self, address):
         """A register's value after the words so far, as a read would return it."""
@@ -1519,6 +1527,381 @@ def case_cut_off_flag(rng, taps_per_arm):
     return stream
 
 
+# Long-reach history
+
+def delay_register(value):
+    """A DELAY readback after a write of value: bits 7:0, unsigned, clipped to 2 to 128."""
+    return min(max(value & 0xFF, MIN_DELAY), 128)
+
+
+class RecordingHistory(History):
+    """A ring that notes every read as (subcarrier, stored positions, delay, sample)."""
+
+    def __init__(self, depth, subcarrier, reads):
+        super().__init__(depth)
+        self.subcarrier = subcarrier
+        self.reads = reads
+
+    def sample(self, delay):
+        value = super().sample(delay)
+        self.reads.append((self.subcarrier, self.stored, delay, value))
+        return value
+
+
+class RecordingModel(BalasReqModel):
+    def __init__(self, taps_per_arm, history):
+        self.reads = []
+        super().__init__(taps_per_arm, history=history)
+
+    def reset(self):
+        super().reset()
+        self.history = [RecordingHistory(self.ring_depth, s, self.reads) for s in range(len(self.history))]
+
+
+def history_reads(stream):
+    model = RecordingModel(stream.taps_per_arm, stream.history)
+    run_model(stream, model=model)
+    return model.reads
+
+
+def check_fill_at_bound(stream, delay):
+    """Every subcarrier reads zero at the delay for each of its first delay positions, and nonzero after."""
+    def check(name):
+        reads = [read for read in history_reads(stream) if read[2] == delay]
+        for subcarrier in range(8):
+            own = [read for read in reads if read[0] == subcarrier]
+            before = {stored for _, stored, _, sample in own if stored < delay}
+            if before != set(range(delay)):
+                raise RuntimeError(f"{name}: subcarrier {subcarrier} reads only {len(before)} of its first "
+                                   f"{delay} positions at delay {delay}")
+            if any(sample != (ZERO, ZERO) for _, stored, _, sample in own if stored < delay):
+                raise RuntimeError(f"{name}: a sample of subcarrier {subcarrier} is not zero before {delay} positions")
+            after = [sample for _, stored, _, sample in own if stored >= delay]
+            if not after or (ZERO, ZERO) in after:
+                raise RuntimeError(f"{name}: subcarrier {subcarrier} has no sample or a zero sample at delay {delay} "
+                                   f"once {delay} positions are stored")
+    return check
+
+
+# Faults of the long-reach history and delay registers, each a variant of the model that a case must
+# tell apart from the right one. The rings start from a fixed pattern and keep it through a reset, as the
+# macros do, so that a fault that unmasks a position reads something other than zero.
+UNWRITTEN = ((-93, 61), (77, -45))
+HISTORY_FAULTS = {
+    "bits_6_0": "DELAY takes bits 6:0 of a write, as release 2.1 did",
+    "clip_127": "DELAY clipped to 127",
+    "offset_7_bits": "the ring offset of the delay taken in 7 bits, so a delay of 128 reads 256 back",
+    "fill_7_bits": "the fill count saturating at 127",
+    "fill_wraps": "the fill count wrapping at 256 instead of holding",
+    "fill_late": "a sample masked while the fill count equals the delay",
+    "fill_keeps_give_back": "the fill count not lowered by a cut-off burst's give-back",
+    "shared_macro": "subcarriers s and s + 4 on one ring, the top word address bit ignored",
+    "fill_not_reset": "the fill counts kept through a reset",
+}
+
+
+class FaultyHistory(History):
+    def __init__(self, depth, fault, ring):
+        super().__init__(depth)
+        self.fault = fault
+        self.ring = ring
+        self.count = 0
+
+    def sample(self, delay):
+        count = self.count
+        if self.fault == "fill_7_bits":
+            count = min(count, 127)
+        elif self.fault == "fill_wraps":
+            count %= 256
+        masked = count <= delay if self.fault == "fill_late" else count < delay
+        if masked:
+            return (ZERO, ZERO)
+        offset = delay & 0x7F if self.fault == "offset_7_bits" else delay
+        return self.ring[(self.stored - offset) % self.depth]
+
+    def append(self, symbol):
+        super().append(symbol)
+        self.count += 1
+
+    def give_back(self):
+        super().give_back()
+        if self.fault != "fill_keeps_give_back":
+            self.count -= 1
+
+
+class FaultyModel(BalasReqModel):
+    def __init__(self, taps_per_arm, history, fault):
+        if fault not in HISTORY_FAULTS:
+            raise ValueError(f"no fault {fault}")
+        self.fault = fault
+        self.rings = None
+        super().__init__(taps_per_arm, history=history)
+        if fault == "bits_6_0":
+            self.registers.delay_mask = 0x7F
+        elif fault == "clip_127":
+            self.registers.max_delay = 127
+
+    def reset(self):
+        kept = getattr(self, "history", None)
+        super().reset()
+        if self.fault == "fill_not_reset" and kept is not None:
+            self.history = kept
+            return
+        if self.rings is None:
+            self.rings = [[UNWRITTEN] * self.ring_depth for _ in range(8)]
+            if self.fault == "shared_macro":
+                self.rings[4:] = self.rings[:4]
+        self.history = [FaultyHistory(self.ring_depth, self.fault, ring) for ring in self.rings]
+
+
+def fault_cycles(stream, fault, outputs):
+    """Checked cycles in which the model with the fault differs from the committed outputs."""
+    lines, _, _ = run_model(stream, model=FaultyModel(stream.taps_per_arm, stream.history, fault))
+    count = sum(1 for mine, theirs in zip(lines, outputs) if mine != theirs and int(theirs, 16) >> 47)
+    stream.fault_counts[fault] = count
+    return count
+
+
+def long_channel(rng, delays, gains, offset):
+    phasors = spread_phasors(offset)
+    return phasors, Channel(rng, delays, gains, phasors, random_mixing(rng, 0.06), noise=1)
+
+
+def case_long_delays(rng, taps_per_arm):
+    gains = [(3600, -1400), (-2400, 2000), (2800, 1800), (-3000, -2200)]
+    phasors, channel = long_channel(rng, (65, 100, 127, 128), gains, 9)
+
+    stream = Stream(taps_per_arm)
+    stream.reset_and_wait(4)
+    write_phasors(stream, phasors)
+    write_tail_gains(stream, [(g[0] // 2, g[1] // 2) for g in gains])
+    stream.write(STEP, step_word(6, 8))
+
+    # Some settings are written as raw values whose bits 7:0 exceed 128 or whose bits 15:8 are set
+    settings = [
+        (65, 100, 127, 128),
+        (128, 128, 128, 128),
+        (127, 66, 97, 126),
+        (0x00FF, 0x0181, 0x0141, 0x0080),
+        (2, 64, 65, 128),
+        (99, 3, 128, 67),
+        (100, 127, 126, 125),
+        (128, 65, 2, 127),
+    ]
+    write_delays(stream, settings[0])
+
+    # ascending rounds, delays changed every third burst, gaps after some bursts
+    order = [s for _ in range(8) for s in range(8)]
+    for b, s in enumerate(order):
+        if b % 3 == 2:
+            write_delays(stream, settings[(b // 3) % len(settings)])
+        if b % 7 == 6:
+            stream.idle(1 + int(rng.random() * 9))
+        stream.burst(s, channel)
+    stream.read_all(range(DELAY, DELAY + 4))
+
+    # descending rounds, a delay write inside a burst and a gap inside another
+    order = [7, 6, 5, 4, 3, 2, 1, 0] * 4
+    for b, s in enumerate(order):
+        after = {}
+        if b % 4 == 1:
+            setting = settings[(b // 4 + 3) % len(settings)]
+            after = {20: lambda st, d=setting: write_delays(st, d)}
+        if b == 13:
+            after = {9: lambda st: st.idle(4)}
+        stream.burst(s, channel, after=after)
+    stream.read_all(range(DELAY, DELAY + 4))
+    stream.idle(4)
+    stream.read_all(USED_ADDRESSES + [STATUS])
+    return stream
+
+
+def case_long_fill(rng, taps_per_arm):
+    gains = [(9000, -3000), (-6000, 5000), (7000, 4000), (-5000, -7000)]
+    phasors, channel = long_channel(rng, (128, 127, 126, 2), gains, 11)
+
+    stream = Stream(taps_per_arm)
+    stream.checks.append(check_fill_at_bound(stream, 128))
+    stream.reset_and_wait(4)
+    write_phasors(stream, phasors)
+    write_tail_gains(stream, gains)
+    stream.write(CONTROL, 1)
+    write_delays(stream, (128, 128, 128, 128))
+
+    def cut(subcarrier, count, following):
+        """A burst cut off after count symbols by a symbol of the next subcarrier, with its STATUS read."""
+        stream.start_slot()
+        stream.burst(subcarrier, channel, count=count)
+        stream.symbol(following, channel.next(following))
+        stream.read_expect(STATUS, 0x9, f"cut-off of subcarrier {subcarrier} after {count} symbols")
+        stream.write(STATUS, 0x9)
+
+    # four rounds at 128 on every tap, so that each subcarrier's first 128 positions read zero
+    # Subcarrier 6 is cut after 31 symbols in the fourth round and holds 126 positions, subcarrier 7
+    # after 17 and holds 112, so their give-backs fall just below the bound.
+    for b in range(32):
+        s = b % 8
+        if b == 30:
+            cut(6, 31, 7)
+        elif b == 31:
+            cut(7, 17, 0)
+        else:
+            stream.burst(s, channel)
+
+    # the first reads beyond the bound, with delays 127 and 126 next to 128
+    write_delays(stream, (128, 127, 126, 2))
+    for s in range(8):
+        stream.start_slot()
+        stream.burst(s, channel)
+
+    # subcarrier 7 cut after 17 symbols again, its last symbol given back at position 160
+    for s in range(7):
+        stream.burst(s, channel)
+    cut(7, 17, 0)
+    for s in range(8):
+        stream.start_slot()
+        stream.burst(s, channel)
+    stream.read_all(range(DELAY, DELAY + 4))
+    stream.read_all([STATUS])
+    return stream
+
+
+def case_long_wrap(rng, taps_per_arm):
+    gains = [(6000, -2500), (-4500, 3500), (3500, 5000), (-5500, -3000)]
+    phasors, channel = long_channel(rng, (128, 3, 66, 127), gains, 13)
+
+    stream = Stream(taps_per_arm)
+    stream.reset_and_wait(4)
+    write_phasors(stream, phasors)
+    write_tail_gains(stream, [(g[0] // 2, g[1] // 2) for g in gains])
+    stream.write(STEP, step_word(6, 8))
+    settings = [(128, 3, 66, 127), (2, 128, 127, 65), (126, 97, 128, 128), (64, 65, 2, 128)]
+
+    def burst(subcarrier, count=32, following=None):
+        stream.start_slot()
+        stream.burst(subcarrier, channel, count=count)
+        if count < 32:
+            stream.symbol(following, channel.next(following))
+            position = stream.stored(subcarrier) % 256
+            stream.read_expect(STATUS, 0x9, f"cut-off of subcarrier {subcarrier}, ring at {position}")
+            stream.write(STATUS, 0x9)
+
+    # Subcarriers 3, 4, 7 and 0 in turn, so that both macros of each bank hold live data (3 and 7, 4 and 0).
+    # Early cut-offs leave subcarrier 3 at 16 positions modulo 32 and subcarrier 7 at 26, so that their
+    # later bursts meet the end of the ring in mid-burst, and subcarrier 4 gives back its first symbol.
+    order = [3, 4, 7, 0]
+    burst(3, 17, 4)
+    burst(4, 1, 7)
+    burst(7, 27, 0)
+    burst(0)
+    for b in range(4, 116):
+        s = order[b % 4]
+        if b % 8 == 0:
+            write_delays(stream, settings[(b // 8) % len(settings)])
+        stored = stream.stored(s) % 256
+        if s == 3 and stored == 240:
+            burst(3, 17, 4)
+        elif s == 7 and stored == 250:
+            burst(7, 9, 0)
+        else:
+            burst(s)
+    stream.read_all(range(DELAY, DELAY + 4))
+    stream.read_all(USED_ADDRESSES + [STATUS])
+    return stream
+
+
+def case_long_reset(rng, taps_per_arm):
+    gains = [(5000, -2000), (-4000, 3000), (3000, 3500), (-3500, -2500)]
+    delays = (128, 127, 65, 100)
+    phasors, channel = long_channel(rng, delays, gains, 15)
+
+    def configure(stream):
+        write_delays(stream, delays)
+        write_phasors(stream, phasors)
+        write_tail_gains(stream, [(g[0] // 2, g[1] // 2) for g in gains])
+        stream.write(STEP, step_word(5, 7))
+
+    stream = Stream(taps_per_arm)
+    stream.reset_and_wait(4)
+    configure(stream)
+    for b in range(40):
+        stream.burst(b % 8, channel)
+
+    # exactly 4 cycles of reset in mid-burst while the demultiplexer keeps streaming, then the delays'
+    # reset values in the first ready cycle
+    stream.burst(0, channel, count=13)
+    stream.reset(4)
+    stream.burst(0, channel, count=7, start=False)
+    for k in range(4):
+        stream.read_expect(DELAY + k, 8 * (k + 1), "DELAY after a reset in mid-traffic", first_ready=k == 0)
+
+    # the rings hold 160 to 173 old positions, which the cleared fill counts must mask at every long delay
+    configure(stream)
+    for b in range(1, 42):
+        stream.burst(b % 8, channel)
+
+    # a reset with a write of 128 and a read of it in flight
+    stream.burst(2, channel, count=20)
+    stream.write(DELAY + 3, 0x0080)
+    stream.read(DELAY + 3)
+    stream.reset(4)
+    stream.idle(7)
+    stream.read_expect(DELAY + 3, 32, "DELAY 3 after a reset with its write in flight", first_ready=True)
+    configure(stream)
+    write_delays(stream, (128, 128, 128, 128))
+    for b in range(3, 3 + 20):
+        stream.burst(b % 8, channel)
+    stream.read_all(USED_ADDRESSES + [STATUS])
+    return stream
+
+
+def case_long_registers(rng, taps_per_arm):
+    stream = Stream(taps_per_arm)
+    stream.reset_and_wait(4)
+
+    for k in range(4):
+        stream.read_expect(DELAY + k, 8 * (k + 1), "DELAY reset value", first_ready=k == 0)
+    neighbours = {STEP: stream.register(STEP), RADIUS: stream.register(RADIUS)}
+
+    # each value to each DELAY register, read back as the next word and once more after the others
+    values = (0, 1, 2, 3, 63, 64, 65, 66, 100, 126, 127, 128, 129, 130, 200, 254, 255,
+              0x0100, 0x0180, 0x01FF, 0x8081, 0xFF7F, 0x7E05, 0x0240, 0xFFFF, 0x5A5A)
+    for index, value in enumerate(values):
+        for k in range(4):
+            register = DELAY + (k + index) % 4
+            stream.write(register, value)
+            stream.read_expect(register, delay_register(value), f"DELAY after a write of {value:#06x}")
+        for k in range(4):
+            stream.read_expect(DELAY + k, delay_register(value), f"DELAY after writes of {value:#06x} to all four")
+    for address, value in neighbours.items():
+        stream.read_expect(address, value, "neighbour of DELAY after the writes")
+
+    # four different values at once, then a reset in mid-traffic
+    channel = Channel(rng)
+    for k, value in enumerate((0x0081, 0x00FF, 0x0041, 0x0080)):
+        stream.write(DELAY + k, value)
+    stream.burst(1, channel, count=5)
+    for k, value in enumerate((0x0081, 0x00FF, 0x0041, 0x0080)):
+        stream.read_expect(DELAY + k, delay_register(value), "DELAY inside a burst")
+    stream.burst(1, channel, count=12, start=False)
+    stream.reset(4)
+    stream.burst(1, channel, count=7, start=False)
+    for k in range(4):
+        stream.read_expect(DELAY + k, 8 * (k + 1), "DELAY after a reset", first_ready=k == 0)
+    return stream
+
+
+# Faults that each new case must show in its outputs at every size
+CAUGHT_FAULTS = {
+    "long_delays": ("bits_6_0", "clip_127", "offset_7_bits", "fill_7_bits", "fill_wraps", "fill_late",
+                    "shared_macro"),
+    "long_fill": ("bits_6_0", "clip_127", "offset_7_bits", "fill_7_bits", "fill_late", "fill_keeps_give_back"),
+    "long_wrap": ("offset_7_bits", "fill_7_bits", "fill_wraps", "shared_macro"),
+    "long_reset": ("fill_7_bits", "fill_late", "fill_not_reset"),
+    "long_registers": ("bits_6_0", "clip_127"),
+}
+
+
 ALL_SIZES = (1, 2, 3)
 
 CASES = [
@@ -1535,6 +1918,11 @@ CASES = [
     ("gaps", 11, case_gaps, (2,)),
     ("status_flags", 12, case_status_flags, ALL_SIZES),
     ("cut_off_flag", 13, case_cut_off_flag, ALL_SIZES),
+    ("long_delays", 14, case_long_delays, ALL_SIZES),
+    ("long_fill", 15, case_long_fill, ALL_SIZES),
+    ("long_wrap", 16, case_long_wrap, ALL_SIZES),
+    ("long_reset", 17, case_long_reset, ALL_SIZES),
+    ("long_registers", 18, case_long_registers, ALL_SIZES),
 ]
 
 
@@ -1547,8 +1935,9 @@ def size_folder(root, taps_per_arm):
     return os.path.join(root, f"taps{taps_per_arm}")
 
 
-def run_model(stream, tail_through_taps=True):
-    model = BalasReqModel(stream.taps_per_arm, tail_through_taps)
+def run_model(stream, tail_through_taps=True, model=None):
+    if model is None:
+        model = BalasReqModel(stream.taps_per_arm, tail_through_taps, stream.history)
     first_low = next(i for i, word in enumerate(stream.words) if not word[0])
     lines = []
     outputs = []
@@ -1583,6 +1972,11 @@ def build_case(name, seed, function, taps_per_arm, tail_through_taps=True):
             raise RuntimeError(f"{name}: {situation}: read of {address:#04x} in cycle {cycle} gives {out}")
         if first_ready and not (delivered[cycle].in_ready and not delivered[cycle - 1].in_ready):
             raise RuntimeError(f"{name}: {situation}: cycle {cycle} is not the first ready cycle")
+    for check in stream.checks:
+        check(name)
+    for fault in CAUGHT_FAULTS.get(name, ()):
+        if not fault_cycles(stream, fault, outputs):
+            raise RuntimeError(f"{name}: the model with the fault {fault} gives the same outputs")
     if len(stream.words) >= 60000:
         raise RuntimeError(f"{name}: {len(stream.words)} cycles is too long")
     return stream, inputs, outputs, delivered, model
@@ -1619,6 +2013,8 @@ def summary(name, stream, delivered):
             f"\n{'':17s} window: {window} symbols in {end - start} cycles offered"
             f" (cycles {start} to {end - 1}), delivered in cycles {out_cycles[0]} to {out_cycles[-1]}"
         )
+    if stream.fault_counts:
+        text += f"\n{'':17s} faults shown (cycles): " + " ".join(f"{f} {n}" for f, n in stream.fault_counts.items())
     if stream.true_gains is not None:
         residuals = [residual(reading, stream.true_gains) for reading in used_readings(delivered)]
         text += f"\n{'':17s} residual echo by round: {' '.join(str(r) for r in residuals)}"
diff --git a/model/test_model.py b/model/test_model.py
index 5418ac4..813869e 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -6,8 +6,13 @@ import traceback
 
 import gen_cases
 from balas_req_model import (
+    DELAY,
+    LONG_REACH_HISTORY,
+    RELEASE_2_1_HISTORY,
     STATUS,
     BalasReqModel,
+    History,
+    Registers,
     clip_bits,
     cmul,
     equalize,
@@ -282,10 +287,75 @@ def test_tail_control():
     assert gen_cases.shrinking_failure(through) is None, (gen_cases.shrinking_failure(through), through)
 
 
+def test_delay_field():
+    # release 2.1 keeps bits 6:0 and clips to 2..64, the long-reach derivative bits 7:0 and 2..128
+    writes = {0: (2, 2), 1: (2, 2), 64: (64, 64), 65: (64, 65), 100: (64, 100), 127: (64, 127),
+              128: (2, 128), 0x81: (2, 128), 255: (64, 128), 0x0240: (64, 64), 0xFF05: (5, 5), 0x5A5A: (64, 90)}
+    for value, expected in writes.items():
+        for (_, max_delay), wanted in zip((RELEASE_2_1_HISTORY, LONG_REACH_HISTORY), expected):
+            registers = Registers(2, max_delay)
+            registers.write(DELAY + 1, value)
+            assert registers.read(DELAY + 1) == wanted, (hex(value), max_delay, registers.read(DELAY + 1))
+    assert [Registers(2, 128).read(DELAY + k) for k in range(4)] == [8, 16, 24, 32]
+
+
+def test_history_ring():
+    symbols = [((n % 97 - 48, n % 89 - 44), (n % 83 - 41, 1 + n % 5)) for n in range(600)]
+    zero = ((0, 0), (0, 0))
+    for depth, bound in (RELEASE_2_1_HISTORY, LONG_REACH_HISTORY):
+        history = History(depth)
+        for n, symbol in enumerate(symbols):
+            for delay in (2, bound - 1, bound):
+                assert history.sample(delay) == (symbols[n - delay] if n >= delay else zero), (depth, n, delay)
+            history.append(symbol)
+
+    # a give-back across the end of the ring: position 256 is written at index 0, returned, and written again
+    history = History(256)
+    for symbol in symbols[:257]:
+        history.append(symbol)
+    history.give_back()
+    assert history.stored == 256 and history.sample(128) == symbols[128] and history.sample(1) == symbols[255]
+    history.append(symbols[300])
+    assert history.sample(1) == symbols[300] and history.sample(2) == symbols[255] and history.sample(128) == symbols[129]
+
+    # the bound must lie within the ring
+    try:
+        BalasReqModel(2, history=(128, 129))
+    except ValueError:
+        pass
+    else:
+        raise AssertionError("a delay bound beyond the ring was accepted")
+
+
+def first_echo(history):
+    """The first position of a subcarrier whose output differs from its echo-free value, with every delay
+    written as 0x00FF and only tap 0's gain set, at TAPS_PER_ARM 1 with adaptation off."""
+    stream = gen_cases.Stream(1, history)
+    stream.reset_and_wait(4)
+    stream.write(gen_cases.CONTROL, 0)
+    gen_cases.write_delays(stream, (0x00FF,) * 4)
+    gen_cases.write_tail_gain(stream, 0, (16000, 0))
+    constant = gen_cases.ConstantSource(((72, -24), (-24, 72)))
+    for b in range(12):
+        stream.burst(3 if b % 2 == 0 else 5, constant)
+    stream.idle(16)
+    _, delivered, _ = gen_cases.run_model(stream)
+    outputs = [out.out_data for out in delivered if out.out_valid and not out.out_config and out.out_subcarrier == 3]
+    assert len(outputs) == 6 * 32
+    return next(n for n, value in enumerate(outputs) if value != outputs[0])
+
+
+def test_delay_bound():
+    # the symbol written first comes back exactly at the bound, 64 positions later in release 2.1, 128 in the derivative
+    assert first_echo(RELEASE_2_1_HISTORY) == 64
+    assert first_echo(LONG_REACH_HISTORY) == 128
+
+
 def main():
     tests = [
         test_helpers, test_taps_and_gains, test_radius_error, test_reset_values, test_identity_path,
         test_clip_bits, test_clip_flags, test_cut_off_flag, test_tail_error, test_tail_control,
+        test_delay_field, test_history_ring, test_delay_bound,
     ]
     failed = 0
     for test in tests:
