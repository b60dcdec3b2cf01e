diff --git a/model/balas_req_model.py b/model/balas_req_model.py
index ccd2e4a..dfcbbf0 100644
--- a/model/balas_req_model.py
+++ b/model/balas_req_model.py
@@ -383,6 +383,7 @@ class BalasReqModel:
     def reset(self):
         self.registers.reset()
         self.protocol_error = False
+        self.cut_off = False
         self.clip_flags = 0
         self.burst = None
         self.last_subcarrier = None
@@ -436,7 +437,7 @@ class BalasReqModel:
 
     def read(self, address):
         if address == STATUS:
-            return int(self.protocol_error) | self.clip_flags << 1
+            return int(self.protocol_error) | self.clip_flags << 1 | int(self.cut_off) << 3
         if TAIL_GAIN_USED <= address < PHASOR:
             offset = address - TAIL_GAIN_USED
             return self.gain_used[offset // 2][offset % 2] & 0xFFFF
@@ -446,6 +447,8 @@ class BalasReqModel:
         if address == STATUS:
             if value & 1:
                 self.protocol_error = False
+            if value & 8:
+                self.cut_off = False
             self.clip_flags &= ~(value >> 1) & 3
         elif address == RESTART:
             self.restart(value & 0xFF)
@@ -466,6 +469,7 @@ class BalasReqModel:
         if self.burst is not None:
             if start or subcarrier != self.burst.subcarrier:
                 self.protocol_error = True
+                self.cut_off = True
                 self.end_burst(cut_off=True)
                 return None
         else:
