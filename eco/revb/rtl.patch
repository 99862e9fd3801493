Revision B: DROPPED, TRUNCATED, MALFORMED and REPORTS_DROPPED hold at 0xFFFF.

--- a/rtl/tympanum_set_buffer.sv
+++ b/rtl/tympanum_set_buffer.sv
@@ -76,11 +76,11 @@
     pair_samples <= set_samples;
   end
 
-  // Dropped sets
+  // Dropped sets, held at 0xFFFF
   always_ff @(posedge clk or negedge reset_n) begin
     if (!reset_n) begin
       count_dropped <= 16'd0;
-    end else if (set_drop) begin
+    end else if (set_drop && count_dropped != 16'hFFFF) begin
       count_dropped <= count_dropped + 16'd1;
     end
   end
--- a/rtl/tympanum_parser.sv
+++ b/rtl/tympanum_parser.sv
@@ -110,16 +110,16 @@
     end
   end
 
-  // Error counters
+  // Error counters, held at 0xFFFF
   always_ff @(posedge clk or negedge reset_n) begin
     if (!reset_n) begin
       count_truncated <= 16'd0;
       count_malformed <= 16'd0;
     end else if (header) begin
-      if (packet_open_q) begin
+      if (packet_open_q && count_truncated != 16'hFFFF) begin
         count_truncated <= count_truncated + 16'd1;
       end
-      if (!header_known || reference_refused) begin
+      if ((!header_known || reference_refused) && count_malformed != 16'hFFFF) begin
         count_malformed <= count_malformed + 16'd1;
       end
     end
--- a/rtl/tympanum_formatter.sv
+++ b/rtl/tympanum_formatter.sv
@@ -106,10 +106,11 @@
     end
   end
 
+  // Dropped reports, held at 0xFFFF
   always_ff @(posedge clk or negedge reset_n) begin
     if (!reset_n) begin
       reports_dropped_q <= '0;
-    end else if (drop) begin
+    end else if (drop && reports_dropped_q != 16'hFFFF) begin
       reports_dropped_q <= reports_dropped_q + 16'd1;
     end
   end
