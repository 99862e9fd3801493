Revision B: the top-level bench reads the copy's cases, and unit benches of DROPPED and REPORTS_DROPPED.

--- a/tb/tympanum_tb.sv
+++ b/tb/tympanum_tb.sv
@@ -1,6 +1,6 @@
 `timescale 1ns / 1ps
 
-// Tympanum-CDA top-level testbench, played from tests/cases/NAME.rx.hex and checked against NAME.tx.hex
+// Tympanum-CDA top-level testbench, played from NAME.rx.hex in the case folder and checked against NAME.tx.hex
 module tympanum_tb;
 
   localparam int STIMULUS_DEPTH = 1 << 20;
@@ -8,6 +8,10 @@
   localparam logic [31:0] STIMULUS_FILL = 32'hEEEE_EEEE;
   localparam logic [127:0] EXPECTED_END = {128{1'b1}};
 
+  // The case folder is defined in design.json, so that a patched copy of the
+  // project plays its own cases. With no definition the bench does not build.
+  localparam string CASE_FOLDER = `TYMPANUM_CASES;
+
   localparam realtime RX_PERIOD_NS = 38.461;
   localparam realtime RX_HIGH_NS = 19.230;
   localparam realtime RX_LOW_NS = 19.231;
@@ -583,13 +587,13 @@
       stimulus[i] = STIMULUS_FILL;
     for (int i = 0; i < EXPECTED_DEPTH; i++)
       expected_file[i] = '0;
-    $readmemh({"tests/cases/", test_name, ".rx.hex"}, stimulus);
-    $readmemh({"tests/cases/", test_name, ".tx.hex"}, expected_file);
+    $readmemh({CASE_FOLDER, "/", test_name, ".rx.hex"}, stimulus);
+    $readmemh({CASE_FOLDER, "/", test_name, ".tx.hex"}, expected_file);
 
     while (stimulus_length < STIMULUS_DEPTH && stimulus[stimulus_length][31:28] != 4'hF)
       stimulus_length++;
     if (stimulus_length == STIMULUS_DEPTH)
-      abandon($sformatf("tests/cases/%s.rx.hex has no end word", test_name));
+      abandon($sformatf("%s/%s.rx.hex has no end word", CASE_FOLDER, test_name));
 
     line = 0;
     while (line < EXPECTED_DEPTH && expected_file[line] !== EXPECTED_END) begin
@@ -598,11 +602,12 @@
       else if (expected_file[line][127:120] == 8'hC0)
         expected_status.push_back(expected_file[line]);
       else
-        abandon($sformatf("tests/cases/%s.tx.hex line %0d holds no report: %032h", test_name, line + 1, expected_file[line]));
+        abandon($sformatf("%s/%s.tx.hex line %0d holds no report: %032h", CASE_FOLDER, test_name, line + 1,
+                          expected_file[line]));
       line++;
     end
     if (line == EXPECTED_DEPTH)
-      abandon($sformatf("tests/cases/%s.tx.hex has no end line", test_name));
+      abandon($sformatf("%s/%s.tx.hex has no end line", CASE_FOLDER, test_name));
   endtask
 
   initial begin
--- /dev/null
+++ b/tb/unit/tympanum_set_buffer_tb.sv
@@ -0,0 +1,161 @@
+// Set buffer unit testbench: waiting slot and DROPPED against a cycle model
+`timescale 1ns/1ps
+
+module tympanum_set_buffer_tb;
+
+  localparam logic [15:0] COUNT_LIMIT = 16'hFFFF;
+
+  logic         clk = 1'b0;
+  logic         reset_n = 1'b0;
+  logic         sample_shift = 1'b0;
+  logic [7:0]   byte_data = 8'h00;
+  logic         set_complete = 1'b0;
+  logic         cfg_enable = 1'b0;
+  logic         set_take = 1'b0;
+  logic         set_valid;
+  logic [191:0] set_samples;
+  logic [191:0] pair_samples;
+  logic [15:0]  count_dropped;
+
+  tympanum_set_buffer dut (
+    .clk          (clk),
+    .reset_n      (reset_n),
+    .scan_en      (1'b0),
+    .sample_shift (sample_shift),
+    .byte_data    (byte_data),
+    .set_complete (set_complete),
+    .cfg_enable   (cfg_enable),
+    .set_take     (set_take),
+    .set_valid    (set_valid),
+    .set_samples  (set_samples),
+    .pair_samples (pair_samples),
+    .count_dropped(count_dropped)
+  );
+
+  always #3.756 clk = ~clk;
+
+  int errors = 0;
+  bit expected_valid = 1'b0;
+  logic [15:0] expected_count = '0;
+  longint drops = 0;
+
+  // cycle model
+  always @(posedge clk or negedge reset_n) begin
+    if (!reset_n) begin
+      expected_valid <= 1'b0;
+      expected_count <= '0;
+    end else begin
+      if (set_complete && cfg_enable && expected_valid && !set_take) begin
+        drops++;
+        if (expected_count != COUNT_LIMIT)
+          expected_count <= expected_count + 16'd1;
+      end
+      if (set_complete && cfg_enable && (!expected_valid || set_take))
+        expected_valid <= 1'b1;
+      else if (set_take)
+        expected_valid <= 1'b0;
+    end
+  end
+
+  // Inputs move on the falling edge, and the outputs are compared there too.
+  always @(negedge clk) begin
+    if (set_valid !== expected_valid || count_dropped !== expected_count) begin
+      errors++;
+      if (errors <= 10)
+        $display("ERROR at %0.3f ns: set_valid %b count_dropped %04h, expected %b %04h after %0d drops",
+                 $realtime, set_valid, count_dropped, expected_valid, expected_count, drops);
+    end
+  end
+
+  task automatic drive(input bit complete, input bit enable, input bit take);
+    @(negedge clk);
+    set_complete = complete;
+    cfg_enable = enable;
+    set_take = take;
+    sample_shift = $urandom_range(1, 0);
+    byte_data = 8'($urandom);
+  endtask
+
+  task automatic random_traffic(input int cycles);
+    for (int i = 0; i < cycles; i++)
+      drive($urandom_range(3, 0) != 0, $urandom_range(7, 0) != 0, $urandom_range(3, 0) == 0);
+  endtask
+
+  // A set that completes with a take leaves one waiting without a drop, and every
+  // further complete set without a take is dropped.
+  task automatic drop_sets(input int count);
+    drive(1'b1, 1'b1, 1'b1);
+    for (int i = 0; i < count; i++)
+      drive(1'b1, 1'b1, 1'b0);
+    drive(1'b0, 1'b1, 1'b0);
+  endtask
+
+  task automatic expect_count(input logic [15:0] value, input string where);
+    @(negedge clk);
+    if (count_dropped !== value) begin
+      errors++;
+      $display("ERROR %s: count_dropped %04h, expected %04h", where, count_dropped, value);
+    end
+  endtask
+
+  // rst_n falls between clk edges, as it can at the pin
+  task automatic pulse_reset();
+    @(posedge clk);
+    #2.0;
+    reset_n = 1'b0;
+    #1.0;
+    if (count_dropped !== 16'h0000 || set_valid !== 1'b0) begin
+      errors++;
+      $display("ERROR count_dropped %04h set_valid %b while rst_n is low", count_dropped, set_valid);
+    end
+    repeat (3) @(negedge clk);
+    reset_n = 1'b1;
+  endtask
+
+  initial begin
+    repeat (3) @(negedge clk);
+    reset_n = 1'b1;
+
+    // ordinary traffic, counting from 0
+    random_traffic(2000);
+    pulse_reset();
+    expect_count(16'h0000, "after rst_n");
+
+    // a set in the first cycle after rst_n, then a drop
+    @(negedge clk);
+    #1.0;
+    reset_n = 1'b0;
+    @(negedge clk);
+    set_complete = 1'b1;
+    cfg_enable = 1'b1;
+    reset_n = 1'b1;
+    drive(1'b1, 1'b1, 1'b0);
+    drive(1'b0, 1'b1, 1'b0);
+    expect_count(16'h0001, "after a set in the first cycle after rst_n and a drop");
+
+    // up to the limit, where the count holds
+    drop_sets(16'hFFFD);
+    expect_count(16'hFFFE, "one below the limit");
+    drop_sets(1);
+    expect_count(COUNT_LIMIT, "at the limit");
+    drop_sets(300);
+    expect_count(COUNT_LIMIT, "after 300 more drops");
+    random_traffic(3000);
+    expect_count(COUNT_LIMIT, "after random traffic at the limit");
+
+    // rst_n clears it, and it counts again
+    pulse_reset();
+    expect_count(16'h0000, "after rst_n at the limit");
+    drop_sets(3);
+    expect_count(16'h0003, "three drops after rst_n");
+    random_traffic(2000);
+
+    $display("%0d drops in all", drops);
+    if (errors == 0)
+      $display("PASS tympanum_set_buffer_tb");
+    else
+      $display("FAIL tympanum_set_buffer_tb: %0d errors", errors);
+    $finish;
+  end
+
+endmodule
--- /dev/null
+++ b/tb/unit/tympanum_formatter_tb.sv
@@ -0,0 +1,180 @@
+// Formatter unit testbench: REPORTS_DROPPED read back through status reports
+`timescale 1ns/1ps
+
+module tympanum_formatter_tb;
+
+  localparam logic [15:0] COUNT_LIMIT = 16'hFFFF;
+  localparam int WRITE_TIMEOUT = 20;
+
+  logic        clk = 1'b0;
+  logic        reset_n = 1'b0;
+  logic        acquisition_reset = 1'b0;
+  logic        status_request = 1'b0;
+  logic        arrival_valid = 1'b0;
+  logic [95:0] arrival_report = '0;
+  logic        arrival_accept;
+  logic [15:0] count_truncated = 16'h5A3C;
+  logic [15:0] count_malformed = 16'hC3A5;
+  logic [5:0]  read_pointer;
+  logic [5:0]  write_pointer;
+  logic        ram_read;
+  logic        ram_write;
+  logic [5:0]  ram_address;
+  logic [63:0] ram_write_data;
+
+  // The host side is left out: the read pointer either equals the write pointer or
+  // stands a whole memory behind it.
+  bit memory_full = 1'b0;
+  assign read_pointer = memory_full ? {~write_pointer[5], write_pointer[4:0]} : write_pointer;
+
+  tympanum_formatter dut (
+    .clk                     (clk),
+    .reset_n                 (reset_n),
+    .acquisition_reset       (acquisition_reset),
+    .status_request          (status_request),
+    .report_busy             (1'b0),
+    .arrival_valid           (arrival_valid),
+    .arrival_report          (arrival_report),
+    .arrival_accept          (arrival_accept),
+    .status_correlator_cycles(16'h0820),
+    .status_sets_taken       (16'h1234),
+    .count_dropped           (16'h0F0F),
+    .count_truncated         (count_truncated),
+    .count_malformed         (count_malformed),
+    .cfg_enable              (1'b1),
+    .status_active           (1'b0),
+    .set_valid               (1'b0),
+    .status_next_timestamp   (16'h4321),
+    .read_pointer            (read_pointer),
+    .write_pointer           (write_pointer),
+    .read_enable             (1'b0),
+    .read_address            (6'd0),
+    .ram_read                (ram_read),
+    .ram_write               (ram_write),
+    .ram_address             (ram_address),
+    .ram_write_data          (ram_write_data)
+  );
+
+  always #3.756 clk = ~clk;
+
+  int errors = 0;
+  int reads = 0;
+  logic [15:0] expected_count = '0;
+
+  task automatic report_error(input string message);
+    errors++;
+    if (errors <= 10)
+      $display("ERROR at %0.3f ns: %s", $realtime, message);
+  endtask
+
+  function automatic logic [15:0] counted(input logic [15:0] count, input int events);
+    return (int'(count) + events > int'(COUNT_LIMIT)) ? COUNT_LIMIT : 16'(int'(count) + events);
+  endfunction
+
+  // Each cycle of arrival_valid with the memory full drops one report, which the
+  // formatter accepts in the same cycle.
+  task automatic drop_arrivals(input int count);
+    @(negedge clk);
+    memory_full = 1'b1;
+    arrival_report = {$urandom, $urandom, $urandom};
+    arrival_valid = 1'b1;
+    for (int i = 0; i < count; i++) begin
+      @(posedge clk);
+      if (arrival_accept !== 1'b1)
+        report_error("an arrival report met a full memory without being accepted");
+      @(negedge clk);
+    end
+    arrival_valid = 1'b0;
+    expected_count = counted(expected_count, count);
+  endtask
+
+  task automatic drop_statuses(input int count);
+    @(negedge clk);
+    memory_full = 1'b1;
+    for (int i = 0; i < count; i++) begin
+      status_request = 1'b1;
+      @(negedge clk);
+      status_request = 1'b0;
+      repeat (3) @(negedge clk);
+      if (ram_write !== 1'b0)
+        report_error("a status report was written into a full memory");
+    end
+    expected_count = counted(expected_count, count);
+  endtask
+
+  // Status report into an empty memory, with REPORTS_DROPPED in bits 39 to 24 of its second word
+  task automatic check_count(input string where);
+    int cycles;
+    @(negedge clk);
+    memory_full = 1'b0;
+    status_request = 1'b1;
+    @(negedge clk);
+    status_request = 1'b0;
+    cycles = 0;
+    while (!(ram_write === 1'b1 && ram_address[0] === 1'b1) && cycles < WRITE_TIMEOUT) begin
+      @(negedge clk);
+      cycles++;
+    end
+    reads++;
+    if (cycles == WRITE_TIMEOUT)
+      report_error($sformatf("no status report written %s", where));
+    else if (ram_write_data[63:24] !== {count_truncated[7:0], count_malformed, expected_count})
+      report_error($sformatf("%s: second status word %016h, REPORTS_DROPPED %04h, expected %04h", where,
+                             ram_write_data, ram_write_data[39:24], expected_count));
+    @(negedge clk);
+  endtask
+
+  task automatic pulse_reset();
+    @(posedge clk);
+    #2.0;
+    reset_n = 1'b0;
+    repeat (3) @(negedge clk);
+    reset_n = 1'b1;
+    expected_count = '0;
+  endtask
+
+  initial begin
+    repeat (3) @(negedge clk);
+    reset_n = 1'b1;
+    check_count("after rst_n");
+
+    // counting up from 0, by arrival and status reports
+    drop_arrivals(1);
+    check_count("after one arrival dropped");
+    drop_statuses(2);
+    check_count("after two status reports dropped");
+    for (int burst = 0; burst < 8; burst++) begin
+      drop_arrivals($urandom_range(4000, 1));
+      check_count($sformatf("after burst %0d", burst));
+    end
+
+    // up to the limit, where the count holds
+    drop_arrivals(int'(COUNT_LIMIT) - 1 - int'(expected_count));
+    check_count("one below the limit");
+    drop_arrivals(1);
+    check_count("at the limit");
+    drop_arrivals(300);
+    check_count("after 300 more arrivals dropped");
+    drop_statuses(3);
+    check_count("after 3 more status reports dropped");
+
+    // the acquisition reset leaves it alone, rst_n clears it
+    @(negedge clk);
+    acquisition_reset = 1'b1;
+    @(negedge clk);
+    acquisition_reset = 1'b0;
+    check_count("after an acquisition reset");
+    pulse_reset();
+    check_count("after rst_n at the limit");
+    drop_arrivals(3);
+    check_count("after three arrivals dropped since rst_n");
+
+    $display("%0d status reports read", reads);
+    if (errors == 0)
+      $display("PASS tympanum_formatter_tb");
+    else
+      $display("FAIL tympanum_formatter_tb: %0d errors", errors);
+    $finish;
+  end
+
+endmodule
--- /dev/null
+++ b/tb/unit/run_counters.sh
@@ -0,0 +1,23 @@
+#!/bin/sh
+# Builds and runs the set buffer and formatter unit testbenches with Verilator.
+# RTL_DIR runs them on another copy of the RTL.
+set -e
+root=$(cd "$(dirname "$0")/../.." && pwd)
+rtl=${RTL_DIR:-$root/rtl}
+build=${BUILD_DIR:-$root/build/unit/counters}
+cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
+mkdir -p "$build"
+
+status=0
+for bench in ${*:-tympanum_set_buffer_tb tympanum_formatter_tb}; do
+  verilator --binary --timing -j 4 -Wno-fatal -Wno-SPECIFYIGN --top-module $bench \
+    --Mdir "$build/$bench" -o $bench "$root/tb/unit/$bench.sv" \
+    "$rtl/tympanum_set_buffer.sv" "$rtl/tympanum_formatter.sv" "$rtl/tympanum_clock_gate.sv" \
+    "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
+    > "$build/$bench.build.log" 2>&1 || { echo "FAIL $bench build, see $build/$bench.build.log"; status=1; continue; }
+  "$build/$bench/$bench" +verilator+seed+${SEED:-1} +verilator+rand+reset+2 > "$build/$bench.log" 2>&1 || true
+  grep -E "^ERROR" "$build/$bench.log" | head -n 5
+  grep -E "^(PASS|FAIL)" "$build/$bench.log" || echo "FAIL $bench: no verdict, see $build/$bench.log"
+  grep -q "^PASS $bench" "$build/$bench.log" || status=1
+done
+exit $status
