Revision B: the reference model's error counters hold at 0xFFFF.

--- a/model/tympanum_model.py
+++ b/model/tympanum_model.py
@@ -62,6 +62,11 @@
     return signed(value, 24)
 
 
+def saturated(count):
+    """An error counter of the status report, which holds at 0xFFFF."""
+    return min(count, 0xFFFF)
+
+
 # Arithmetic
 
 def magnitude(real, imaginary, shift):
@@ -389,7 +394,7 @@
         self.tx_advance(time)
         self.resident = [report for report in self.resident if report.freed is None or report.freed > time]
         if len(self.resident) >= REPORT_SLOTS:
-            self.reports_dropped = (self.reports_dropped + 1) & 0xFFFF
+            self.reports_dropped = saturated(self.reports_dropped + 1)
             self.log.append(("report_dropped", time, data))
             return
         report = Report(data, time)
@@ -429,12 +434,12 @@
         if sop:
             open_packet = self.packet
             if open_packet is not None and not open_packet["discard"]:
-                self.truncated = (self.truncated + 1) & 0xFFFF
+                self.truncated = saturated(self.truncated + 1)
                 self.log.append(("truncated", time, open_packet["data"][0]))
             self.packet = None
             refused = value in (0x30, 0x31) and self.enable
             if value not in HEADER_LENGTH or refused:
-                self.malformed = (self.malformed + 1) & 0xFFFF
+                self.malformed = saturated(self.malformed + 1)
                 self.packet = {"discard": True}
                 return
             if value in (0x30, 0x31) and not self.taps_unread():
@@ -468,7 +473,7 @@
             if not self.enable:
                 return
             if self.waiting is not None:
-                self.dropped = (self.dropped + 1) & 0xFFFF
+                self.dropped = saturated(self.dropped + 1)
                 self.log.append(("set_dropped", time, None))
                 return
             samples = np.zeros((CHANNELS, 2), dtype=np.int64)
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -6,7 +6,7 @@
 from make_cases import Stimulus, hfm_reference, correlation_ns
 from tympanum_model import (
     REF_LENGTH, WINDOW, MAG_SHIFT, CONTROL, TOLERANCE, NOMINAL,
-    Chip, Corner, DetectorBank, ModelError,
+    Chip, Corner, DetectorBank, ModelError, Report,
     arrival_time, clamp_register, expected_reports, interpolate, magnitude, scale_seed,
 )
 
@@ -162,6 +162,29 @@
     assert chip.registers[MAG_SHIFT] == 5
 
 
+def test_error_counters_hold_at_0xffff_until_rst_n():
+    chip = Chip(Corner())
+    for _ in range(0x10002):
+        chip.receive(0.0, 0xE1, True)
+    for _ in range(0x10002):
+        chip.receive(0.0, 0x20, True)
+    assert (chip.malformed, chip.truncated) == (0xFFFF, 0xFFFF)
+
+    # a set dropped behind a waiting one, a report dropped for a full memory
+    chip.registers[CONTROL] = 1
+    chip.waiting = np.zeros((8, 2), dtype=np.int64)
+    chip.dropped = 0xFFFE
+    chip.reports_dropped = 0xFFFE
+    chip.resident = [Report(b"", 0.0) for _ in range(32)]
+    for _ in range(3):
+        chip.complete(0.0, [0x10] + [0] * 24)
+        chip.write_report(0.0, b"\xc0")
+    assert (chip.dropped, chip.reports_dropped) == (0xFFFF, 0xFFFF)
+
+    chip.on_chip_reset(1000.0, 1200.0)
+    assert (chip.dropped, chip.truncated, chip.malformed, chip.reports_dropped) == (0, 0, 0, 0)
+
+
 def test_bunched_sets_wait_then_drop():
     stimulus = small_setup(length=128)
     for _ in range(3):
