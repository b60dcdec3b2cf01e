diff --git a/design.json b/design.json
index 4d17227..a9f0363 100644
--- a/design.json
+++ b/design.json
@@ -36,7 +36,7 @@
       "+test=reset",
       "+test=staging",
       "+test=tail_write",
-      "+test=protocol",
+      "+test=protocol,status_flags",
       "+test=saturation",
       "+test=tail_converge",
       "+test=restart",
diff --git a/designs/balas_req_taps1.json b/designs/balas_req_taps1.json
index f85e1e2..5b6bf07 100644
--- a/designs/balas_req_taps1.json
+++ b/designs/balas_req_taps1.json
@@ -37,7 +37,8 @@
       "+test=registers",
       "+test=staging",
       "+test=tail_converge",
-      "+test=restart"
+      "+test=restart",
+      "+test=status_flags"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/designs/balas_req_taps3.json b/designs/balas_req_taps3.json
index fbbe1bb..565a649 100644
--- a/designs/balas_req_taps3.json
+++ b/designs/balas_req_taps3.json
@@ -37,7 +37,8 @@
       "+test=registers",
       "+test=staging",
       "+test=tail_converge",
-      "+test=restart"
+      "+test=restart",
+      "+test=status_flags"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/model/gen_cases.py b/model/gen_cases.py
index ea85b33..522be88 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -24,12 +24,16 @@ from balas_req_model import (  # noqa: E402
     TAIL_GAIN_USED,
     THRESHOLD,
     BalasReqModel,
+    cancel_echoes,
+    clip_bits,
     cmul,
+    equalizer_sums,
     init_tap_address,
     pack_symbol,
     round_half_up,
     sat,
     signed,
+    unpack_symbol,
 )
 
 DEFAULT_TAPS = 2
@@ -46,6 +50,7 @@ class Stream:
         self.words = []
         self.reset_left = 0
         self.marks = {}
+        self.expected_reads = []
         self.true_gains = None
         self.model = BalasReqModel(taps_per_arm)
 
@@ -68,6 +73,12 @@ class Stream:
             self.model.step(*word)
         return len(self.model.history[subcarrier])
 
+    def register(self, address):
+        """A register's value after the words so far, as a read would return it."""
+        for word in self.words[self.model.cycle:]:
+            self.model.step(*word)
+        return self.model.read(address)
+
     def reset(self, length=4):
         """Holds rst_n low for the next cycles, whatever the stream drives."""
         self.reset_left = length
@@ -86,13 +97,19 @@ class Stream:
     def write(self, address, value):
         self.add(1, 1, 0, 0, (address << 24) | (value & 0xFFFF))
 
-    def read(self, address):
-        self.add(1, 1, 0, 0, (1 << 31) | (address << 24))
+    def read(self, address, ignored=0):
+        """ignored goes into bits 23:0, which a read packet does not use."""
+        self.add(1, 1, 0, 0, (1 << 31) | (address << 24) | (ignored & 0xFFFFFF))
 
     def read_all(self, addresses):
         for address in addresses:
             self.read(address)
 
+    def read_expect(self, address, value, situation, first_ready=False, ignored=0):
+        """A read whose readback build_case checks, so that the case really sets up its situation."""
+        self.expected_reads.append((self.cycle, address, value, situation, first_ready))
+        self.read(address, ignored)
+
     def symbol(self, subcarrier, data, start=False):
         self.add(1, 0, int(start), subcarrier, data)
 
@@ -1070,6 +1087,268 @@ def case_gaps(rng, taps_per_arm):
     return stream
 
 
+# STATUS clipping flags
+
+# Main taps only, so a symbol's output depends on that symbol alone, with a gain of about 1.8 on xx and yy
+CLIP_TAPS = [[(118 * 256, 35 * 256)], [(0, 0)], [(0, 0)], [(-97 * 256, 62 * 256)]]
+CLIP_LIMITS = (511, 512, -512, -513)
+
+
+def clip_outputs(taps_per_arm, data):
+    """Rounded outputs before saturation of one symbol under CLIP_TAPS, with the tail gains at zero."""
+    u = cancel_echoes(unpack_symbol(data), [(0, 0)] * 4, [((0, 0), (0, 0))] * 4)
+    taps = [tap for arm in CLIP_TAPS for tap in (arm + [(0, 0)] * 2)[:taps_per_arm]]
+    line = [u] + [((0, 0), (0, 0))] * (taps_per_arm - 1)
+    return equalizer_sums(taps, line, taps_per_arm)
+
+
+def product_target(limit):
+    """The tap product nearest the clip point that still rounds to the limit, in steps of 4 (u = 4x)."""
+    return {511: 32732, 512: 32736, -512: -32800, -513: -32804}[limit]
+
+
+def limit_symbol(polarization, component, limit):
+    """A symbol whose product on one output component sits exactly at product_target(limit).
+
+    The other component of that polarization stays within 500, and the other polarization is quiet.
+    """
+    h = CLIP_TAPS[3 * polarization][0]
+    h = (h[0] >> 8, h[1] >> 8)
+    target = product_target(limit)
+    for x_i in range(-128, 128):
+        for x_q in range(-128, 128):
+            product = cmul(h, (4 * x_i, 4 * x_q))
+            other = product[1 - component]
+            if product[component] == target and abs(other) < 500 * 64:
+                pair = ((x_i, x_q), (24, -24))
+                return pack_symbol(pair if polarization == 0 else pair[::-1])
+    raise RuntimeError(f"no symbol puts {limit} on output {polarization}, component {component}")
+
+
+class ClipBursts:
+    """Bursts of symbols whose clipping is known, with the subcarrier changing from burst to burst."""
+
+    def __init__(self, stream, rng):
+        self.stream = stream
+        self.rng = rng
+        self.subcarrier = 0
+        self.position = None
+        self.symbols = {}
+        for polarization in range(2):
+            for component in range(2):
+                for limit in CLIP_LIMITS:
+                    self.symbols[(polarization, component, limit)] = limit_symbol(polarization, component, limit)
+
+    def bits(self, data):
+        return clip_bits(clip_outputs(self.stream.taps_per_arm, data))
+
+    def quiet(self):
+        """Random symbol within +-48, which never clips at the gain of CLIP_TAPS."""
+        return pack_symbol(tuple(tuple(int(self.rng.random() * 97) - 48 for _ in range(2)) for _ in range(2)))
+
+    def open(self):
+        self.subcarrier = (self.subcarrier + 1) % 8
+        self.position = 0
+
+    def send(self, data, bits):
+        """One symbol of the open burst, which must clip exactly the polarizations in bits."""
+        if self.position is None or self.position >= 32:
+            raise RuntimeError("clip symbol outside an open burst")
+        if self.bits(data) != bits:
+            raise RuntimeError(f"symbol {data:08x} clips {self.bits(data)}, the case needs {bits}")
+        self.stream.symbol(self.subcarrier, data, start=self.position == 0)
+        self.position += 1
+
+    def limit(self, polarization, component, limit):
+        clips = limit in (512, -513)
+        outputs = clip_outputs(self.stream.taps_per_arm, self.symbols[(polarization, component, limit)])
+        if outputs[polarization][component] != limit:
+            raise RuntimeError(f"output {outputs[polarization][component]} where the case needs {limit}")
+        self.send(self.symbols[(polarization, component, limit)], (1 << polarization) if clips else 0)
+
+    def clip_data(self, bits):
+        """A symbol that clips X (1), Y (2) or both (3), at 512 on XI and -513 on YQ."""
+        x = self.symbols[(0, 0, 512)] if bits & 1 else self.symbols[(1, 1, -513)]
+        y = self.symbols[(1, 1, -513)] if bits & 2 else self.symbols[(0, 0, 512)]
+        return (x & 0xFFFF0000) | (y & 0x0000FFFF)
+
+    def clip(self, bits):
+        self.send(self.clip_data(bits), bits)
+
+    def fill(self, count=None):
+        left = 32 - self.position if count is None else count
+        for _ in range(left):
+            self.send(self.quiet(), 0)
+
+    def close(self, last_bits=None):
+        """Quiet symbols to the end of the burst, the last one clipping last_bits if given."""
+        if last_bits is None:
+            self.fill()
+        else:
+            self.fill(31 - self.position)
+            self.clip(last_bits)
+
+
+def case_status_flags(rng, taps_per_arm):
+    stream = Stream(taps_per_arm)
+    stream.reset_and_wait(4)
+
+    def configure():
+        stream.write(CONTROL, 0)
+        stream.write(STEP, 0)
+        write_init_taps(stream, CLIP_TAPS)
+
+    # Adaptation off, so the taps stay at CLIP_TAPS and each symbol's clipping is known in advance
+    configure()
+    bursts = ClipBursts(stream, rng)
+    stream.read_expect(STATUS, 0, "after reset")
+
+    # Some reads carry ones in their unused data bits, which must not clear anything
+    def status(flags, situation, ignored=0):
+        stream.read_expect(STATUS, flags << 1, situation, ignored=ignored)
+
+    def clear(flags):
+        stream.write(STATUS, flags << 1)
+
+    # outputs that round to exactly 511 and -512 clip nothing
+    bursts.open()
+    bursts.fill(2)
+    for polarization in range(2):
+        for component in range(2):
+            for limit in (511, -512):
+                bursts.limit(polarization, component, limit)
+                status(0, f"rounds to exactly {limit}")
+    bursts.close()
+
+    # each output alone at 512 and -513, a read just before and just after, then a clear just after that read
+    for polarization in range(2):
+        bursts.open()
+        bursts.fill(3)
+        for component in range(2):
+            for limit in (512, -513):
+                status(0, "read as the word just before a clipping symbol")
+                bursts.limit(polarization, component, limit)
+                status(1 << polarization, "read as the next word after a clipping symbol")
+                clear(1 << polarization)
+                status(0, "read after a clear")
+                bursts.fill(1)
+        bursts.close()
+
+    # a clip just ahead of a clear, and a clear just ahead of a clip
+    bursts.open()
+    bursts.fill(1)
+    for flags in (1, 2, 3):
+        bursts.clip(flags)
+        clear(flags)
+        status(0, "clip just ahead of a clear")
+    bursts.clip(1)
+    clear(1)
+    bursts.fill(1)
+    status(0, "clip just ahead of a clear, a symbol before the read")
+    bursts.clip(3)
+    status(3, "read just ahead of a clear", ignored=0xFFFFFF)
+    clear(3)
+    bursts.clip(1)
+    status(1, "clear just ahead of a clipping symbol")
+    clear(1)
+    bursts.clip(2)
+    status(2, "clear of X just ahead of a clip of Y")
+    bursts.clip(1)
+    clear(3)
+    bursts.clip(1)
+    status(1, "clear of both just ahead of a clip of X")
+    bursts.close()
+
+    # reads of other registers with both flags set
+    # Each address is STATUS with one address bit inverted, and each register's bits 2 and 1 read 0 here.
+    bursts.open()
+    bursts.clip(3)
+    for address in (0x00, 0x03, 0x05, 0x09, 0x11, 0x21, 0x41):
+        stream.read_expect(address, stream.register(address), "another register with both flags set")
+    status(3, "flags still set after the other reads", ignored=0xFFFFFF)
+
+    # a clear of one bit leaves the other
+    clear(1)
+    status(2, "clear of X leaves Y")
+    bursts.clip(1)
+    status(3, "X set again", ignored=0xFFFFFF)
+    clear(2)
+    status(1, "clear of Y leaves X")
+    bursts.clip(2)
+    stream.write(STATUS, 1)
+    status(3, "clear of bit 0 leaves both")
+    stream.write(STATUS, 0xFFF8)
+    status(3, "write of the other bits leaves both")
+    stream.write(STATUS, 0)
+    status(3, "write of zero leaves both")
+    clear(3)
+    status(0, "clear of both")
+    bursts.close()
+
+    # a clipping last symbol, then a clear in the gap
+    # The S8 registers hold that symbol through the gap, and only a valid symbol may set a flag.
+    for flags, before, after in ((1, 6, 3), (2, 0, 0), (3, 1, 9)):
+        bursts.open()
+        bursts.close(flags)
+        stream.idle(before)
+        status(flags, "read in the gap after a clipping last symbol")
+        clear(flags)
+        stream.idle(after)
+        status(0, "clear in the gap after a clipping last symbol")
+        stream.idle(4)
+
+    # RESTART and protocol errors leave the flags, and a discarded symbol sets none
+    bursts.open()
+    bursts.clip(1)
+    bursts.fill(4)
+    stream.write(RESTART, 0xFF)
+    status(1, "RESTART leaves the flags", ignored=0xFFFFFF)
+    cut_subcarrier = (bursts.subcarrier + 3) % 8
+    stream.symbol(cut_subcarrier, bursts.symbols[(1, 0, 512)])
+    stream.read_expect(STATUS, 0b011, "protocol error leaves X, its discarded symbol sets no Y")
+    for _ in range(3):
+        stream.symbol(bursts.subcarrier, bursts.symbols[(1, 1, -513)])
+    stream.read_expect(STATUS, 0b011, "symbols discarded in a closed burst set no Y")
+    stream.write(STATUS, 1)
+    status(1, "clear of the protocol error leaves X")
+    stream.idle(20)
+    stream.symbol(bursts.subcarrier, bursts.symbols[(1, 0, -513)], start=True)
+    stream.read_expect(STATUS, 0b011, "repeated subcarrier, discarded, sets no Y")
+    clear(1)
+    stream.write(STATUS, 1)
+    status(0, "both cleared")
+    stream.idle(6)
+
+    # full 16-QAM levels clip at this gain, then a reset in mid-burst clears both flags
+    # The demultiplexer keeps streaming through the reset, and the symbols ahead of it clip both
+    # polarizations, so some are still in the pipeline when the reset arrives.
+    bursts.open()
+    seen = 0
+    for _ in range(12):
+        data = pack_symbol(qam(rng))
+        seen |= bursts.bits(data)
+        bursts.send(data, bursts.bits(data))
+    if seen != 3:
+        raise RuntimeError("the 16-QAM symbols did not clip both polarizations")
+    status(3, "16-QAM at full level clips both")
+    for _ in range(stream.model.latency - 3):
+        bursts.clip(3)
+    stream.reset(4)
+    for _ in range(7):
+        stream.symbol(bursts.subcarrier, bursts.clip_data(3))
+    stream.read_expect(STATUS, 0, "first ready cycle after a reset in mid-burst", first_ready=True)
+    stream.symbol(bursts.subcarrier, bursts.symbols[(0, 0, 512)])
+    status(0, "discarded symbols after the reset")
+
+    # configured again, since the reset also took the taps and CONTROL back to their reset values
+    configure()
+    bursts.open()
+    bursts.clip(2)
+    status(2, "a clip after the reset")
+    bursts.close()
+    return stream
+
+
 ALL_SIZES = (1, 2, 3)
 
 CASES = [
@@ -1084,6 +1363,7 @@ CASES = [
     ("tail_converge", 9, case_tail_converge, ALL_SIZES),
     ("restart", 10, case_restart, ALL_SIZES),
     ("gaps", 11, case_gaps, (2,)),
+    ("status_flags", 12, case_status_flags, ALL_SIZES),
 ]
 
 
@@ -1125,6 +1405,13 @@ def build_case(name, seed, function, taps_per_arm, tail_through_taps=True):
     # The end marker carries the size, so the bench can refuse another size's vectors
     inputs.append(f"{(1 << 39) | taps_per_arm:010x}")
     outputs, delivered, model = run_model(stream, tail_through_taps)
+    latency = BalasReqModel(taps_per_arm).latency
+    for cycle, address, value, situation, first_ready in stream.expected_reads:
+        out = delivered[cycle + latency]
+        if not (out.out_valid and out.out_config) or out.out_data != (address << 32) | value:
+            raise RuntimeError(f"{name}: {situation}: read of {address:#04x} in cycle {cycle} gives {out}")
+        if first_ready and not (delivered[cycle].in_ready and not delivered[cycle - 1].in_ready):
+            raise RuntimeError(f"{name}: {situation}: cycle {cycle} is not the first ready cycle")
     if len(stream.words) >= 60000:
         raise RuntimeError(f"{name}: {len(stream.words)} cycles is too long")
     return stream, inputs, outputs, delivered, model
diff --git a/model/test_model.py b/model/test_model.py
index b40c019..e7ad3d0 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -6,8 +6,12 @@ import traceback
 
 import gen_cases
 from balas_req_model import (
+    STATUS,
     BalasReqModel,
+    clip_bits,
     cmul,
+    equalize,
+    equalizer_sums,
     main_taps,
     pack_symbol,
     radius_error,
@@ -97,6 +101,92 @@ def test_identity_path():
     assert unpack_output(out.out_data) == ((96, -288), (288, 96))
 
 
+def test_clip_bits():
+    # xx and xy at 1.0 and 1/64 give a_X = 64 u_X + u_Y, which puts the rounding step on u_Y
+    def x_output(u_x, u_y, taps_per_arm=1):
+        taps = [(16384, 0), (256, 0), (0, 0), (0, 0)]
+        line = [((u_x, 0), (u_y, 0))]
+        return equalizer_sums(taps, line, taps_per_arm)
+
+    assert x_output(511, 31) == ((511, 0), (0, 0))
+    assert x_output(511, 32) == ((512, 0), (0, 0))
+    assert x_output(-512, -32) == ((-512, 0), (0, 0))
+    assert x_output(-512, -33) == ((-513, 0), (0, 0))
+    assert [clip_bits(x_output(*u)) for u in ((511, 31), (511, 32), (-512, -32), (-512, -33))] == [0, 1, 0, 1]
+
+    # the same on Q through yx and yy, which feed Y alone
+    taps = [(0, 0), (0, 0), (0, 16384), (0, 256)]
+    for u_y, expected_q, expected_bits in ((31, 511, 0), (32, 512, 2), (-32, -512, 0), (-33, -513, 2)):
+        line = [((511 if u_y > 0 else -512, 0), (u_y, 0))]
+        rounded = equalizer_sums(taps, line, 1)
+        assert rounded == ((0, 0), (0, expected_q)), rounded
+        assert clip_bits(rounded) == expected_bits
+        y, bits = equalize(taps, line, 1)
+        assert y == ((0, 0), (0, min(max(expected_q, -512), 511))) and bits == expected_bits
+    assert clip_bits(((600, 0), (0, -700))) == 3
+
+
+def status_reads(words):
+    """STATUS readbacks of a stream at TAPS_PER_ARM 1, taps xx and yy at 127 and adaptation off."""
+    stream = gen_cases.Stream(1)
+    stream.reset_and_wait(4)
+    stream.write(gen_cases.CONTROL, 0)
+    gen_cases.write_init_taps(stream, [[(32512, 0)], [(0, 0)], [(0, 0)], [(32512, 0)]])
+    for word in words:
+        word(stream)
+    stream.idle(16)
+    _, delivered, _ = gen_cases.run_model(stream)
+    return [out.out_data & 0xFFFF for out in delivered if out.out_config and out.out_data >> 32 == STATUS]
+
+
+def test_clip_flags():
+    # At h = 127, u = 4x gives a = 508 x, so x = 64 rounds to 508 and x = 65 to 516
+    quiet = pack_symbol(((64, -64), (-64, 64)))
+    x_clip = pack_symbol(((65, 0), (0, 0)))
+    y_clip = pack_symbol(((0, 0), (0, -66)))
+
+    def burst(subcarrier, *steps):
+        def play(stream):
+            symbols = 0
+            for step in steps:
+                if step in ("quiet", "x", "y"):
+                    data = {"quiet": quiet, "x": x_clip, "y": y_clip}[step]
+                    stream.symbol(subcarrier, data, start=symbols == 0)
+                    symbols += 1
+                else:
+                    step(stream)
+            for _ in range(32 - symbols):
+                stream.symbol(subcarrier, quiet)
+        return play
+
+    def read(stream):
+        stream.read(STATUS)
+
+    def clear(bits):
+        return lambda stream: stream.write(STATUS, bits)
+
+    reads = status_reads([
+        burst(1, "quiet", read, "x", read, "y", read, clear(2), read, "x", clear(4), read, clear(1), read),
+        lambda stream: stream.write(gen_cases.RESTART, 0xFF),
+        read,
+        burst(2, "quiet", "y", clear(6), read),
+    ])
+    assert reads == [0, 2, 6, 4, 2, 2, 2, 0], reads
+
+    # a protocol error leaves them and its discarded symbol sets nothing, then a reset clears both
+    # The read before the reset needs idle cycles to leave, since the reset wipes the pipeline.
+    reads = status_reads([
+        burst(1, "x", read),
+        lambda stream: stream.symbol(1, y_clip, start=True),
+        read,
+        burst(2, "y", read),
+        lambda stream: stream.idle(12),
+        lambda stream: stream.reset_and_wait(4),
+        read,
+    ])
+    assert reads == [2, 3, 7, 0], reads
+
+
 def test_tail_error():
     # main taps rounded to 4 bits, index 0 of each arm
     h = [(64, -64), (7, 8), (127, -128), (-9, -8)]
@@ -149,7 +239,7 @@ def test_tail_control():
 def main():
     tests = [
         test_helpers, test_taps_and_gains, test_radius_error, test_reset_values, test_identity_path,
-        test_tail_error, test_tail_control,
+        test_clip_bits, test_clip_flags, test_tail_error, test_tail_control,
     ]
     failed = 0
     for test in tests:
diff --git a/tb/balas_req_tb.sv b/tb/balas_req_tb.sv
index 4a06d80..a95be0a 100644
--- a/tb/balas_req_tb.sv
+++ b/tb/balas_req_tb.sv
@@ -101,6 +101,7 @@ module balas_req_tb;
   logic [40:0] in_lines [MAX_LINES];
   logic [48:0] out_lines [MAX_LINES];
   int line_count = 0;
+  int case_base = 0;
   string case_folder = "tests/cases";
 
   // Tail convergence: TAIL_GAIN_USED readbacks against the channel's gains
@@ -306,6 +307,9 @@ module balas_req_tb;
       word_config[slot] = 1'b1;
       word_data[slot] = {1'b0, address, 16'd0, register_read(address)};
       word_mask[slot] = register_known[address] ? '1 : 40'hFF_FFFF_0000;
+      // The clipping flags of STATUS follow the outputs, which only the vectors predict
+      if (address == 7'h01)
+        word_mask[slot][2:1] = 2'b00;
       reads_predicted += register_known[address];
     end else begin
       writes_offered++;
@@ -443,8 +447,8 @@ module balas_req_tb;
         $display("BENCH FAIL watchdog: still running after %0d cycles", cycle);
         $finish;
       end
-      if (cycle < line_count)
-        compare_vector(cycle);
+      if (cycle >= case_base && cycle < case_base + line_count)
+        compare_vector(cycle - case_base);
       check_rules(cycle);
       if (converge_case)
         collect_used();
@@ -538,8 +542,10 @@ module balas_req_tb;
         line_count = 0;
         return;
       end
-    $display("case %s: %0d cycles at TAPS_PER_ARM %0d", name, line_count, TAPS_PER_ARM);
-    watchdog_cycles = line_count + 16;
+    // Line 0 goes out at the next falling edge, which comes after the next rising edge
+    case_base = cycle + 1;
+    $display("case %s: %0d cycles at TAPS_PER_ARM %0d, from cycle %0d", name, line_count, TAPS_PER_ARM, case_base);
+    watchdog_cycles = case_base + line_count + 16;
 
     // A convergence case must come with the channel's gains
     if (name.len() >= 13 && name.substr(0, 12) == "tail_converge") begin
@@ -562,7 +568,7 @@ module balas_req_tb;
 
     for (int i = 0; i < line_count; i++) begin
       drive(in_lines[i][38], in_lines[i][37], in_lines[i][36], in_lines[i][35], in_lines[i][34:32], in_lines[i][31:0]);
-      if (cycle != i) begin
+      if (cycle != case_base + i) begin
         problem = $sformatf("stimulus line %0d went out in cycle %0d", i, cycle);
         return;
       end
@@ -571,6 +577,24 @@ module balas_req_tb;
     case_complete = 1'b1;
   endtask
 
+  // Cases one after another in one run (+test=protocol,status_flags), each starting with its own reset
+  // A later case waits for a falling edge first, so that it starts from a settled cycle count. That adds one
+  // idle cycle between the cases.
+  task automatic play_cases(string names);
+    int first = 0;
+    for (int i = 0; i <= names.len(); i++) begin
+      if (i == names.len() || names[i] == ",") begin
+        if (first > 0)
+          @(negedge clk);
+        case_complete = 1'b0;
+        play_case(names.substr(first, i - 1));
+        if (problem != "" || !case_complete)
+          return;
+        first = i + 1;
+      end
+    end
+  endtask
+
   // Adaptation latency at the ports
   // Each trial resets the block, sets the short step mu_s to 0, turns tail adaptation off and leaves the tail gains
   // at 0, so there are no echoes and one update moves a tap by its whole product. A burst of subcarrier 0 then carries
@@ -695,7 +719,7 @@ module balas_req_tb;
     if (test == "latency")
       measure_latency();
     else
-      play_case(test);
+      play_cases(test);
 
     $display("counts: %0d cycles, %0d checked against the model, %0d resets", cycles_driven, checked_cycles, resets);
     $display("counts: %0d symbols offered, %0d accepted, %0d discarded, %0d out (%0d expected by the framing rules)",
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index e093ff5..7ee71c7 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -15,9 +15,13 @@ convergence rule below. Every file begins with a comment line
 
 The testbench takes its size from the define ``BALAS_REQ_TAPS_PER_ARM``, the
 same one that sets the RTL's default, and reads the folder of that size. The
-sign-off bench runs every case here at size 2. ``make bench SIM_TAPS=1`` runs
-the cases of taps1/ and the latency run at size 1 (likewise at 3), and
-``make bench-sizes`` runs all three sizes.
+sign-off bench runs every case here at size 2. A run may list several cases
+(``+test=protocol,status_flags``), which the testbench plays one after
+another, each from its own reset. The size-2 bench plays status_flags that
+way, after protocol, because it already has the twelve runs that the sign-off
+command allows. ``make bench SIM_TAPS=1`` runs the cases of taps1/ and the
+latency run at size 1 (likewise at 3), and ``make bench-sizes`` runs all three
+sizes.
 
 The sign-off command's bench runs the sizes 1 and 3 through configurations of
 their own (signoff/balas_req_taps1.toml and signoff/balas_req_taps3.toml, with
@@ -160,6 +164,27 @@ drives the residual from 20600 to 27112 in 16 rounds, while the rule through
 the main taps reaches the band. With the balanced mix of this case, the
 frozen rule only wanders within an eighth of ``R_0``.
 
+Clipping flags
+--------------
+
+The status_flags case turns adaptation off and sets only the index-0 initial
+taps, xx to 118 + j35 and yy to -97 + j62 in 8-bit units, so that each output
+follows from its own symbol and the generator knows which symbols clip. A
+symbol at a limit puts its tap product on the last value that rounds to 511 or
+-512, or on the first that rounds to 512 or -513 (32732, 32736, -32800 and
+-32804). The generator checks every STATUS read of the case against the
+situation that it stands for, and stops if the model gives another value.
+Reads with the flags set carry ones in their unused data bits, which must not
+clear anything.
+
+The case was seen to fail at sizes 1, 2 and 3 on these faults of the RTL: a
+flag set by the S9 slot without a valid symbol (41 readbacks wrong) and an
+output of exactly 511 taken as clipped (21, and 2 in the registers case). The
+clear carry one register short (4) or one register long (15) fails it at sizes
+2 and 3. A read right behind a clear sees the clear only if the carry is no
+longer than its ``F + 2`` registers, and a symbol right ahead of a clear loses
+its flag only if the carry is no shorter.
+
 Cases
 -----
 
@@ -260,6 +285,18 @@ with a dash where the case is not written at that size.
      - \-
      - 5067
      - \-
+   * - status_flags
+     - the clipping flags of STATUS, with the main taps at about 1.8 and
+       adaptation off: each output component alone at 512 and -513 (set) and
+       at exactly 511 and -512 (not set), reads as the word just before and
+       just after a clipping symbol, a clip just ahead of a clear and a clear
+       just ahead of a clip, a clear in the gap after a clipping last symbol,
+       reads of the other registers whose address differs from STATUS in one
+       bit, the clear of one bit, RESTART, protocol errors and discarded
+       symbols, and a reset in mid-burst with a read in the first ready cycle
+     - 523
+     - 539
+     - 559
 
 Surviving mutants
 -----------------
