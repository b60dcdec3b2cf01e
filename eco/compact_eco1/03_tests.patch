diff --git a/design.json b/design.json
index a9f0363..13f1e74 100644
--- a/design.json
+++ b/design.json
@@ -36,7 +36,7 @@
       "+test=reset",
       "+test=staging",
       "+test=tail_write",
-      "+test=protocol,status_flags",
+      "+test=protocol,status_flags,cut_off_flag",
       "+test=saturation",
       "+test=tail_converge",
       "+test=restart",
diff --git a/designs/balas_req_taps1.json b/designs/balas_req_taps1.json
index 5b6bf07..7a137b3 100644
--- a/designs/balas_req_taps1.json
+++ b/designs/balas_req_taps1.json
@@ -38,7 +38,8 @@
       "+test=staging",
       "+test=tail_converge",
       "+test=restart",
-      "+test=status_flags"
+      "+test=status_flags",
+      "+test=cut_off_flag"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/designs/balas_req_taps3.json b/designs/balas_req_taps3.json
index 565a649..05b150b 100644
--- a/designs/balas_req_taps3.json
+++ b/designs/balas_req_taps3.json
@@ -38,7 +38,8 @@
       "+test=staging",
       "+test=tail_converge",
       "+test=restart",
-      "+test=status_flags"
+      "+test=status_flags",
+      "+test=cut_off_flag"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 522be88..416ff26 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -12,6 +12,7 @@ import tempfile
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
 from balas_req_model import (  # noqa: E402
+    BURST_SPACING,
     CONTROL,
     DELAY,
     INIT_TAP,
@@ -79,6 +80,15 @@ class Stream:
             self.model.step(*word)
         return self.model.read(address)
 
+    def start_slot(self):
+        """Idles until a burst start would be accepted, BURST_SPACING cycles after the last accepted one."""
+        for word in self.words[self.model.cycle:]:
+            self.model.step(*word)
+        last = self.model.last_start_cycle
+        if last is not None:
+            self.idle(max(0, last + BURST_SPACING - self.cycle))
+        return self.cycle
+
     def reset(self, length=4):
         """Holds rst_n low for the next cycles, whatever the stream drives."""
         self.reset_left = length
@@ -1305,18 +1315,18 @@ def case_status_flags(rng, taps_per_arm):
     status(1, "RESTART leaves the flags", ignored=0xFFFFFF)
     cut_subcarrier = (bursts.subcarrier + 3) % 8
     stream.symbol(cut_subcarrier, bursts.symbols[(1, 0, 512)])
-    stream.read_expect(STATUS, 0b011, "protocol error leaves X, its discarded symbol sets no Y")
+    stream.read_expect(STATUS, 0b1011, "protocol error leaves X, its discarded symbol sets no Y")
     for _ in range(3):
         stream.symbol(bursts.subcarrier, bursts.symbols[(1, 1, -513)])
-    stream.read_expect(STATUS, 0b011, "symbols discarded in a closed burst set no Y")
+    stream.read_expect(STATUS, 0b1011, "symbols discarded in a closed burst set no Y")
     stream.write(STATUS, 1)
-    status(1, "clear of the protocol error leaves X")
+    stream.read_expect(STATUS, 0b1010, "clear of the protocol error leaves X and the cut-off")
     stream.idle(20)
     stream.symbol(bursts.subcarrier, bursts.symbols[(1, 0, -513)], start=True)
-    stream.read_expect(STATUS, 0b011, "repeated subcarrier, discarded, sets no Y")
+    stream.read_expect(STATUS, 0b1011, "repeated subcarrier, discarded, sets no Y")
     clear(1)
     stream.write(STATUS, 1)
-    status(0, "both cleared")
+    stream.read_expect(STATUS, 0b1000, "both cleared, the cut-off left")
     stream.idle(6)
 
     # full 16-QAM levels clip at this gain, then a reset in mid-burst clears both flags
@@ -1330,7 +1340,7 @@ def case_status_flags(rng, taps_per_arm):
         bursts.send(data, bursts.bits(data))
     if seen != 3:
         raise RuntimeError("the 16-QAM symbols did not clip both polarizations")
-    status(3, "16-QAM at full level clips both")
+    stream.read_expect(STATUS, 0b1110, "16-QAM at full level clips both, the cut-off left")
     for _ in range(stream.model.latency - 3):
         bursts.clip(3)
     stream.reset(4)
@@ -1349,6 +1359,166 @@ def case_status_flags(rng, taps_per_arm):
     return stream
 
 
+# STATUS cut-off flag
+
+UNLISTED = list(range(0x0D, 0x10)) + list(range(0x58, 0x80))
+
+
+def case_cut_off_flag(rng, taps_per_arm):
+    stream = Stream(taps_per_arm)
+    stream.reset_and_wait(4)
+
+    # The clipping taps with adaptation off, so that a chosen symbol sets bits 1 and 2 too
+    stream.write(CONTROL, 0)
+    stream.write(STEP, 0)
+    write_init_taps(stream, CLIP_TAPS)
+    clips = ClipBursts(stream, rng)
+
+    def status(value, situation, **options):
+        stream.read_expect(STATUS, value, situation, **options)
+
+    def burst(subcarrier, count, last_bits=0):
+        """An accepted burst start and count - 1 more symbols, the last one clipping last_bits."""
+        start = stream.start_slot()
+        for position in range(count):
+            bits = last_bits if position == count - 1 else 0
+            data = clips.clip_data(bits) if bits else clips.quiet()
+            if clips.bits(data) != bits:
+                raise RuntimeError(f"symbol {data:08x} clips {clips.bits(data)}, the case needs {bits}")
+            stream.symbol(subcarrier, data, start=position == 0)
+        return start
+
+    def cut(subcarrier, start, data=None):
+        stream.symbol(subcarrier, clips.quiet() if data is None else data, start=start)
+
+    def refused_start(subcarrier, last_start):
+        if stream.cycle - last_start >= BURST_SPACING:
+            raise RuntimeError(f"cycle {stream.cycle} is {stream.cycle - last_start} cycles after the last accepted start")
+        stream.symbol(subcarrier, clips.quiet(), start=True)
+
+    status(0x0, "after reset")
+
+    # every address with the flags clear, the reference for the reads with bit 3 set
+    reference = {}
+    for address in ALL_ADDRESSES:
+        reference[address] = stream.register(address)
+        stream.read_expect(address, reference[address], "register with the flags clear")
+    if any(reference[address] for address in UNLISTED + [STATUS, RESTART]):
+        raise RuntimeError("an unlisted address, RESTART or STATUS does not read 0")
+
+    # cut-off by a burst start of the same subcarrier, read as the next word
+    burst(1, 5)
+    cut(1, start=True)
+    status(0x9, "next word after a cut-off by a burst start")
+    stream.write(STATUS, 0x9)
+    status(0x0, "bits 0 and 3 cleared together")
+
+    # cut-off by another subcarrier's burst start at position 1, with a clipping word that is discarded
+    burst(2, 1)
+    cut(3, start=True, data=clips.clip_data(3))
+    status(0x9, "next word after a cut-off by another subcarrier's burst start")
+
+    # every other register and the unlisted addresses with bit 3 set
+    # Their reads must not change, whether their own bit 3 is 1 (DELAY at 8 and 24) or 0.
+    for address in ALL_ADDRESSES:
+        if address != STATUS:
+            stream.read_expect(address, reference[address], "another address with bit 3 set")
+    status(0x9, "STATUS after the other reads", ignored=0xFFFFFF)
+    stream.write(STATUS, 0x9)
+
+    # cut-off by another subcarrier at position 31, then the rest of the cut burst, which is discarded
+    burst(4, 31)
+    cut(5, start=False)
+    status(0x9, "next word after a cut-off by another subcarrier at position 31")
+    stream.symbol(4, clips.quiet())
+    stream.write(STATUS, 0x0008)
+    status(0x1, "read right behind a clear of bit 3")
+    stream.write(STATUS, 0x1)
+    status(0x0, "bit 0 cleared")
+
+    # a full burst, then another subcarrier without a start, which is discarded with no error
+    burst(5, 32)
+    cut(6, start=False)
+    status(0x0, "another subcarrier after a full burst")
+
+    # a repeat of the last subcarrier after a closed burst, refused
+    stream.start_slot()
+    stream.symbol(5, clips.quiet(), start=True)
+    status(0x1, "repeat of the last subcarrier after a closed burst")
+    stream.write(STATUS, 0x1)
+
+    # a cut-off, bit 3 cleared by 0x0008, then a start within 32 cycles of the last accepted one, refused
+    start = burst(6, 3)
+    cut(7, start=True)
+    status(0x9, "next word after a cut-off after 3 symbols")
+    stream.write(STATUS, 0x0008)
+    status(0x1, "a write of 0x0008 after a cut-off leaves bit 0")
+    refused_start(7, start)
+    status(0x1, "a start within 32 cycles after a clear of bit 3 sets bit 0 only")
+
+    # the same from a clear STATUS, so that the refused start is seen to set bit 0
+    stream.write(STATUS, 0x9)
+    status(0x0, "bits 0 and 3 cleared")
+    refused_start(0, start)
+    status(0x1, "a start within 32 cycles from a clear STATUS sets bit 0 only")
+
+    # a clear right ahead of a cutting word, and a cutting word right ahead of a clear
+    burst(1, 6)
+    cut(2, start=False)
+    status(0x9, "next word after a cut-off after 6 symbols")
+    burst(3, 4)
+    stream.write(STATUS, 0x0008)
+    cut(3, start=True)
+    status(0x9, "a clear right ahead of a cutting word")
+    burst(4, 2)
+    stream.write(STATUS, 0x0008)
+    status(0x1, "read as the word just before a cutting word")
+    cut(5, start=False)
+    stream.write(STATUS, 0x0008)
+    status(0x1, "a cutting word right ahead of a clear")
+
+    # writes of 1 to bit 0 and to bits 2:1 leave bit 3, and a write of 1 to bit 3 leaves bits 0 to 2
+    burst(6, 5, last_bits=3)
+    cut(7, start=False)
+    status(0xF, "a cut-off after a symbol that clips both polarizations")
+    stream.write(STATUS, 0x0008)
+    status(0x7, "a write of 0x0008 leaves bits 0 to 2")
+    burst(0, 3)
+    cut(0, start=True)
+    status(0xF, "bit 3 set again")
+    stream.write(STATUS, 0x0001)
+    status(0xE, "a write of 0x0001 leaves bit 3")
+    stream.write(STATUS, 0x0006)
+    status(0x8, "a write of 0x0006 leaves bit 3")
+    stream.write(STATUS, 0xFFF7)
+    status(0x8, "a write of every bit but bit 3 leaves it", ignored=0xFFFFFF)
+    stream.write(STATUS, 0x0000)
+    status(0x8, "a write of 0 leaves bit 3")
+
+    # RESTART leaves bit 3
+    stream.write(RESTART, 0xFF)
+    status(0x8, "RESTART leaves bit 3")
+
+    # a reset in mid-traffic clears bit 3, with a cutting word just ahead of it
+    # The demultiplexer keeps streaming through the reset, and the read comes in the first ready cycle.
+    burst(1, 9)
+    cut(2, start=False)
+    stream.reset(4)
+    for _ in range(7):
+        stream.symbol(2, clips.quiet())
+    status(0x0, "first ready cycle after a reset in mid-traffic", first_ready=True)
+    cut(3, start=False)
+    status(0x0, "a symbol of another subcarrier after the reset, outside a burst")
+
+    # the flag works after the reset
+    burst(2, 4)
+    cut(2, start=True)
+    status(0x9, "a cut-off after the reset")
+    stream.write(STATUS, 0x9)
+    status(0x0, "both cleared after the reset")
+    return stream
+
+
 ALL_SIZES = (1, 2, 3)
 
 CASES = [
@@ -1364,6 +1534,7 @@ CASES = [
     ("restart", 10, case_restart, ALL_SIZES),
     ("gaps", 11, case_gaps, (2,)),
     ("status_flags", 12, case_status_flags, ALL_SIZES),
+    ("cut_off_flag", 13, case_cut_off_flag, ALL_SIZES),
 ]
 
 
diff --git a/model/test_model.py b/model/test_model.py
index e7ad3d0..5418ac4 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -187,6 +187,52 @@ def test_clip_flags():
     assert reads == [2, 3, 7, 0], reads
 
 
+def test_cut_off_flag():
+    quiet = pack_symbol(((24, -24), (-24, 24)))
+
+    def symbols(subcarrier, count, start=True):
+        def play(stream):
+            for position in range(count):
+                stream.symbol(subcarrier, quiet, start=start and position == 0)
+        return play
+
+    def read(stream):
+        stream.read(STATUS)
+
+    def write(value):
+        return lambda stream: stream.write(STATUS, value)
+
+    def idle(count):
+        return lambda stream: stream.idle(count)
+
+    # cut by a start, cleared by 0x0008, then a start 7 cycles after the last accepted one: bit 0 only
+    # A full burst followed by another subcarrier is no error, and a repeat of its subcarrier sets bit 0 only.
+    reads = status_reads([
+        symbols(1, 4), symbols(1, 1), read,
+        write(8), read,
+        symbols(2, 1), read,
+        write(1), read,
+        idle(32), symbols(3, 32), symbols(4, 1, start=False), read,
+        symbols(3, 1), read,
+        symbols(5, 3), symbols(6, 1, start=False), write(1), read,
+        write(6), lambda stream: stream.write(gen_cases.RESTART, 0xFF), read,
+        idle(12), lambda stream: stream.reset_and_wait(4), read,
+    ])
+    assert reads == [9, 1, 1, 0, 0, 1, 8, 8, 0], reads
+
+    # bit 3 shows only in STATUS
+    stream = gen_cases.Stream(1)
+    stream.reset_and_wait(4)
+    symbols(1, 2)(stream)
+    symbols(2, 1, start=False)(stream)
+    for address in (0x00, 0x01, 0x09, 0x11, 0x7F):
+        stream.read(address)
+    stream.idle(16)
+    _, delivered, _ = gen_cases.run_model(stream)
+    values = {out.out_data >> 32: out.out_data & 0xFFFF for out in delivered if out.out_config}
+    assert values == {0x00: 0x0003, 0x01: 0x0009, 0x09: 5760, 0x11: 0, 0x7F: 0}, values
+
+
 def test_tail_error():
     # main taps rounded to 4 bits, index 0 of each arm
     h = [(64, -64), (7, 8), (127, -128), (-9, -8)]
@@ -239,7 +285,7 @@ def test_tail_control():
 def main():
     tests = [
         test_helpers, test_taps_and_gains, test_radius_error, test_reset_values, test_identity_path,
-        test_clip_bits, test_clip_flags, test_tail_error, test_tail_control,
+        test_clip_bits, test_clip_flags, test_cut_off_flag, test_tail_error, test_tail_control,
     ]
     failed = 0
     for test in tests:
diff --git a/tb/balas_req_tb.sv b/tb/balas_req_tb.sv
index a95be0a..0b1129b 100644
--- a/tb/balas_req_tb.sv
+++ b/tb/balas_req_tb.sv
@@ -141,6 +141,7 @@ module balas_req_tb;
   int       last_start = 0;
   bit       burst_since_reset = 1'b0;
   bit       status_error = 1'b0;
+  bit       status_cut_off = 1'b0;
 
   // Register shadow
   logic [15:0] register_value [128];
@@ -199,6 +200,7 @@ module balas_req_tb;
     have_last = 1'b0;
     burst_since_reset = 1'b0;
     status_error = 1'b0;
+    status_cut_off = 1'b0;
     register_reset();
   endfunction
 
@@ -206,7 +208,12 @@ module balas_req_tb;
     int tap;
     case (address) inside
       7'h00: register_value[address] = data & 16'h0003;
-      7'h01: if (data[0]) status_error = 1'b0;
+      7'h01: begin
+        if (data[0])
+          status_error = 1'b0;
+        if (data[3])
+          status_cut_off = 1'b0;
+      end
       7'h03: register_value[address] = data & 16'h00FF;
       [7'h04:7'h07]: begin
         if (data[6:0] < 2)
@@ -231,7 +238,7 @@ module balas_req_tb;
 
   function automatic logic [15:0] register_read(logic [6:0] address);
     if (address == 7'h01)
-      return {15'd0, status_error};
+      return {12'd0, status_cut_off, 2'd0, status_error};
     return register_value[address];
   endfunction
 
@@ -257,8 +264,10 @@ module balas_req_tb;
   function automatic void protocol_error();
     protocol_errors++;
     status_error = 1'b1;
-    if (burst_open)
+    if (burst_open) begin
       bursts_cut++;
+      status_cut_off = 1'b1;
+    end
     burst_open = 1'b0;
   endfunction
 
@@ -577,7 +586,7 @@ module balas_req_tb;
     case_complete = 1'b1;
   endtask
 
-  // Cases one after another in one run (+test=protocol,status_flags), each starting with its own reset
+  // Cases one after another in one run (+test=protocol,status_flags,cut_off_flag), each starting with its own reset
   // A later case waits for a falling edge first, so that it starts from a settled cycle count. That adds one
   // idle cycle between the cases.
   task automatic play_cases(string names);
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index 7ee71c7..3920ada 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -16,12 +16,12 @@ convergence rule below. Every file begins with a comment line
 The testbench takes its size from the define ``BALAS_REQ_TAPS_PER_ARM``, the
 same one that sets the RTL's default, and reads the folder of that size. The
 sign-off bench runs every case here at size 2. A run may list several cases
-(``+test=protocol,status_flags``), which the testbench plays one after
-another, each from its own reset. The size-2 bench plays status_flags that
-way, after protocol, because it already has the twelve runs that the sign-off
-command allows. ``make bench SIM_TAPS=1`` runs the cases of taps1/ and the
-latency run at size 1 (likewise at 3), and ``make bench-sizes`` runs all three
-sizes.
+(``+test=protocol,status_flags,cut_off_flag``), which the testbench plays one
+after another, each from its own reset. The size-2 bench plays status_flags
+and cut_off_flag that way, after protocol, because it already has the twelve
+runs that the sign-off command allows. ``make bench SIM_TAPS=1`` runs the
+cases of taps1/ and the latency run at size 1 (likewise at 3), and ``make
+bench-sizes`` runs all three sizes.
 
 The sign-off command's bench runs the sizes 1 and 3 through configurations of
 their own (signoff/balas_req_taps1.toml and signoff/balas_req_taps3.toml, with
@@ -185,6 +185,73 @@ clear carry one register short (4) or one register long (15) fails it at sizes
 longer than its ``F + 2`` registers, and a symbol right ahead of a clear loses
 its flag only if the carry is no shorter.
 
+Burst cut-off flag
+------------------
+
+STATUS bit 3 is set by a word that cuts off an open burst, either a burst
+start or a symbol of another subcarrier, and a refused burst start leaves it
+alone. The cut_off_flag case uses the taps and settings of status_flags, so
+that a chosen symbol also sets bits 1 and 2, and the generator checks every
+STATUS read against its situation in the same way. The case reads every
+address once with the flags clear, and again after a cut-off, when every
+address other than STATUS must return the same value. Some of those values
+have their own bit 3 at 1 (DELAY at 8 and 24) and the rest at 0. A start
+refused because it comes within 32 cycles of the last accepted one can only
+follow a cut-off, which sets bit 3 as well. The case therefore clears bit 3
+with a write of 0x0008 and then reads 0x0001, and it repeats the refused start
+from a clear STATUS to show that the start sets bit 0 alone.
+
+The testbench's framing rules predict bit 3 as well. A symbol judged a
+protocol error while a burst is open sets it, and a STATUS write with bit 3
+set clears it. Bit 3 changes the vectors of older cases only where a STATUS
+read follows a cut-off. That is 16 readbacks of protocol, one of registers
+(the read after a second burst start in an open burst) and six of
+status_flags at every size, whose expected reads after its protocol error now
+include bit 3. No stimulus and no other output changes.
+
+The case was seen to fail at size 2 on each of these faults of the RTL, one at
+a time, and passes on the RTL without them. ``make
+compact-eco1-case-faults`` applies each fault in eco/compact_eco1/faults/ to a
+copy of the patched RTL and fails if one of them passes the case. The target
+was seen to fail with one fault patch replaced by a comment change and by an
+empty file.
+
+.. list-table::
+   :header-rows: 1
+
+   * - fault
+     - readbacks wrong
+     - reads that catch it
+   * - flag ORed into read bit 3 of every address, without the STATUS select
+     - 125
+     - the other addresses read with bit 3 set
+   * - read select taken from the STATUS write decode
+     - 15
+     - every STATUS read with bit 3 set
+   * - flag set by every protocol error
+     - 3
+     - the repeat of the last subcarrier and both starts within 32 cycles
+   * - flag set one cycle after its cutting word
+     - 9
+     - the reads right behind a cutting word, and a cutting word right ahead
+       of a clear
+   * - flag cleared by any STATUS write
+     - 5
+     - the writes of 0x0001, 0x0006, 0xFFF7 and 0 with bit 3 set, and RESTART
+   * - flag cleared by bit 0 instead of bit 3
+     - 11
+     - the reads behind a write of 0x0008, and every read after the write of
+       0x0001 with bit 3 set
+   * - bit 0 also cleared by bit 3
+     - 5
+     - the reads behind a write of 0x0008 while bit 0 is set
+   * - flag cleared by a RESTART write
+     - 1
+     - RESTART with bit 3 set
+   * - flag without a reset
+     - 2
+     - the read in the first ready cycle after the reset, and the next one
+
 Cases
 -----
 
@@ -297,6 +364,17 @@ with a dash where the case is not written at that size.
      - 523
      - 539
      - 559
+   * - cut_off_flag
+     - STATUS bit 3: cut-offs by a burst start and by another subcarrier
+       after 1 to 9 symbols and after 31, each read as the next word, a repeat of the last
+       subcarrier and starts within 32 cycles (bit 0 only), every address read
+       with bit 3 set, a clear right ahead of a cutting word and a cutting
+       word right ahead of a clear, writes of 1 to bits 0 and 2:1 with bit 3
+       set and of 1 to bit 3 with bits 0 to 2 set, RESTART, and a reset in
+       mid-traffic with a read in the first ready cycle
+     - 619
+     - 627
+     - 637
 
 Surviving mutants
 -----------------
@@ -308,6 +386,14 @@ mutants drawn over all modules and 20 of the 20 in control logic, and covered
 proved, cannot change any output, for the reasons below. No test can catch
 them, so none is listed as missing.
 
+The same checks on release 2.1's RTL (``signoff run
+signoff/balas_req_compact_eco1.toml --only bench,coverage,mutants``) covered
+100% of the lines (1013) and branches (408) and caught 27 of the 30 mutants
+over all modules and 20 of the 20 in control logic. The three survivors are
+the three below. This time the ``pair_end`` mutant was left undecided rather
+than proved. No mutant of that draw fell in the cut-off flag's logic, which
+the faults above cover.
+
 .. list-table::
    :header-rows: 1
 
