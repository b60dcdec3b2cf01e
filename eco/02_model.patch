diff --git a/model/balas_req_model.py b/model/balas_req_model.py
index c8870a0..ccd2e4a 100644
--- a/model/balas_req_model.py
+++ b/model/balas_req_model.py
@@ -251,10 +251,10 @@ def rounded_tap(tap):
     return cmap(lambda v: sat(round_half_up(v, 8), 8), tap)
 
 
-def equalize(taps, line, taps_per_arm):
-    """line[i] is u[n - i] as (X, Y)."""
+def equalizer_sums(taps, line, taps_per_arm):
+    """Both outputs rounded but not yet saturated, line[i] being u[n - i] as (X, Y)."""
     h = [rounded_tap(tap) for tap in taps]
-    y = []
+    rounded = []
     for output in range(2):
         total = ZERO
         for arm, (arm_output, arm_input) in enumerate(ARM_POLARIZATIONS):
@@ -262,8 +262,24 @@ def equalize(taps, line, taps_per_arm):
                 continue
             for i in range(taps_per_arm):
                 total = cadd(total, cmul(h[taps_per_arm * arm + i], line[i][arm_input]))
-        y.append(cmap(lambda v: sat(round_half_up(v, 6), 10), total))
-    return tuple(y)
+        rounded.append(cmap(lambda v: round_half_up(v, 6), total))
+    return tuple(rounded)
+
+
+def clip_bits(rounded):
+    """Bit 0 for X and bit 1 for Y, set where the I or Q output lies outside the 10-bit range."""
+    bits = 0
+    for p in range(2):
+        if cmap(lambda v: sat(v, 10), rounded[p]) != rounded[p]:
+            bits |= 1 << p
+    return bits
+
+
+def equalize(taps, line, taps_per_arm):
+    """The output y and the clip bits of the symbol."""
+    rounded = equalizer_sums(taps, line, taps_per_arm)
+    y = tuple(cmap(lambda v: sat(v, 10), r) for r in rounded)
+    return y, clip_bits(rounded)
 
 
 # Radius-directed error
@@ -367,6 +383,7 @@ class BalasReqModel:
     def reset(self):
         self.registers.reset()
         self.protocol_error = False
+        self.clip_flags = 0
         self.burst = None
         self.last_subcarrier = None
         self.last_start_cycle = None
@@ -419,7 +436,7 @@ class BalasReqModel:
 
     def read(self, address):
         if address == STATUS:
-            return int(self.protocol_error)
+            return int(self.protocol_error) | self.clip_flags << 1
         if TAIL_GAIN_USED <= address < PHASOR:
             offset = address - TAIL_GAIN_USED
             return self.gain_used[offset // 2][offset % 2] & 0xFFFF
@@ -429,6 +446,7 @@ class BalasReqModel:
         if address == STATUS:
             if value & 1:
                 self.protocol_error = False
+            self.clip_flags &= ~(value >> 1) & 3
         elif address == RESTART:
             self.restart(value & 0xFF)
         elif TAIL_GAIN <= address < TAIL_GAIN_USED:
@@ -498,7 +516,8 @@ class BalasReqModel:
         u = cancel_echoes(symbol, burst.gains, samples)
 
         line = [u] + burst.line
-        y = equalize(burst.taps, line, self.taps_per_arm)
+        y, clips = equalize(burst.taps, line, self.taps_per_arm)
+        self.clip_flags |= clips
         e = radius_error(y, settings.radius, settings.threshold)
 
         burst.pending.append((cycle, tap_steps(e, line, settings, self.taps_per_arm)))
