Revision B: reset_chip takes MALFORMED and TRUNCATED to 0xFFFF, past it and back to 0.

--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -18,6 +18,9 @@
 REPORT_STEP_NS = 17 * 60 * CLK_NS + 500.0
 SET_BYTES = 25
 
+# malformed and truncated packets of reset_chip's first capture-mode burst
+CAPTURE_ERRORS = 40
+
 
 def correlation_ns(length):
     return (4 * length + 32) * CLK_NS
@@ -304,7 +307,7 @@
     stimulus.status()
     stimulus.acquisition_reset()
     stimulus.idle(200)
-    for _ in range(40):
+    for _ in range(CAPTURE_ERRORS):
         stimulus.packet([0xE1])
         stimulus.packet([0x20, 0x33])
     stimulus.idle(40)
@@ -324,6 +327,38 @@
     stimulus.idle(100)
     stimulus.tx_ready(1)
     stimulus.idle(800)
+
+    # MALFORMED and then TRUNCATED run up to 0xFFFF. Capture mode takes a byte in every clk
+    # cycle, so the 130,992 headers last 0.98 ms where rx_clk would need 5.0 ms. Each unknown
+    # header counts once, and each register write header truncates the one before it.
+    for _ in range(0xFFFF - CAPTURE_ERRORS):
+        stimulus.packet([0xE1])
+    stimulus.idle(40)
+    stimulus.status()
+    stimulus.idle(200)
+
+    # MALFORMED holds while TRUNCATED is still low, so neither limit stands in for the other
+    stimulus.packet([0xE1])
+    stimulus.packet([0xE1])
+    for _ in range(0xFFFF - CAPTURE_ERRORS):
+        stimulus.packet([0x20])
+    stimulus.status()
+    stimulus.idle(200)
+
+    # both hold on further errors and through an acquisition reset, and rst_n clears them
+    for _ in range(3):
+        stimulus.packet([0xE1])
+        stimulus.packet([0x20, 0x33])
+    stimulus.status()
+    stimulus.idle(40)
+    stimulus.acquisition_reset()
+    stimulus.idle(40)
+    stimulus.status()
+    stimulus.idle(400)
+    stimulus.capture_mode(600)
+    stimulus.idle(40)
+    stimulus.status()
+    stimulus.idle(400)
     stimulus.end()
     return stimulus
 
@@ -876,6 +911,13 @@
     require(any(r[0] == 0x9A and r[10:12] == b"\x80\x01" for r in after), "reset_acquisition saturates a seed at -32767")
 
 
+def check_reset_chip(reports, chip, built):
+    counts = [(status["malformed"], status["truncated"]) for status in statuses(reports)[-6:]]
+    limit = 0xFFFF
+    expected = [(CAPTURE_ERRORS, CAPTURE_ERRORS), (limit, CAPTURE_ERRORS)] + [(limit, limit)] * 3 + [(0, 0)]
+    require(counts == expected, f"reset_chip takes MALFORMED and TRUNCATED to 0xFFFF and back: {counts}")
+
+
 def check_backpressure(reports, chip, built):
     require(statuses(reports)[0]["reports_dropped"] > 0, "backpressure drops reports")
 
@@ -919,6 +961,7 @@
 
 CHECKS = {
     "workload": check_workload,
+    "reset_chip": check_reset_chip,
     "reset_acquisition": check_reset_acquisition,
     "chirps": check_chirps,
     "backpressure": check_backpressure,
