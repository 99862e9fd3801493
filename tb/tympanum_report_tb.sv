`timescale 1ns / 1ps

// Tympanum-CDA report timing testbench: status reports that meet a set being taken
module tympanum_report_tb;

  localparam realtime RX_HIGH_NS = 19.230;
  localparam realtime RX_LOW_NS = 19.231;
  localparam realtime RESET_NS = 200.0;
  localparam realtime WATCHDOG_NS = 3.0e6;
  localparam int PRINT_LIMIT = 12;

  // pins
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic rx_clk = 1'b0;
  logic [7:0] rx_data = 8'h00;
  logic rx_valid = 1'b0;
  logic rx_sop = 1'b0;
  logic tx_ready = 1'b1;
  logic sync = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  wire tx_clk;
  wire [7:0] tx_data;
  wire tx_valid;
  wire tx_sop;
  wire irq;

  tympanum dut (
    .clk(clk),
    .rst_n(rst_n),
    .rx_clk(rx_clk),
    .rx_data(rx_data),
    .rx_valid(rx_valid),
    .rx_sop(rx_sop),
    .tx_clk(tx_clk),
    .tx_data(tx_data),
    .tx_valid(tx_valid),
    .tx_sop(tx_sop),
    .tx_ready(tx_ready),
    .sync(sync),
    .irq(irq),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  string test_name = "";
  real period_ns = 7.512;
  bit clocks_ready = 1'b0;
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= PRINT_LIMIT)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
  endtask

  // Core clock
  initial begin
    wait (clocks_ready);
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Input port clock. A pause stretches one low phase, as a host may stop rx_clk between
  // two bytes, and so places the next byte at any phase of clk.
  realtime rx_pause_ns = 0.0;

  initial begin
    wait (clocks_ready);
    forever begin
      #(RX_LOW_NS);
      if (rx_pause_ns > 0.0) begin
        #(rx_pause_ns);
        rx_pause_ns = 0.0;
      end
      rx_clk = 1'b1;
      #(RX_HIGH_NS);
      rx_clk = 1'b0;
    end
  end

  // Bytes change just after a falling edge of rx_clk
  task automatic send_byte(input logic first, input logic [7:0] data);
    @(negedge rx_clk);
    rx_data = data;
    rx_sop = first;
    rx_valid = 1'b1;
  endtask

  task automatic idle(input int count);
    repeat (count) begin
      @(negedge rx_clk);
      rx_valid = 1'b0;
      rx_sop = 1'b0;
    end
  endtask

  // One idle cycle whose low phase is longer by pause_ns
  task automatic pause(input realtime pause_ns);
    @(negedge rx_clk);
    rx_valid = 1'b0;
    rx_sop = 1'b0;
    rx_pause_ns = pause_ns;
  endtask

  task automatic write_register(input logic [7:0] address, input logic [15:0] value);
    send_byte(1'b1, 8'h20);
    send_byte(1'b0, address);
    send_byte(1'b0, value[15:8]);
    send_byte(1'b0, value[7:0]);
  endtask

  // Every channel gets the same sample
  task automatic send_set(input logic [11:0] real_part, input logic [11:0] imaginary_part);
    send_byte(1'b1, 8'h10);
    for (int channel = 0; channel < 8; channel++) begin
      send_byte(1'b0, real_part[11:4]);
      send_byte(1'b0, {real_part[3:0], imaginary_part[11:8]});
      send_byte(1'b0, imaginary_part[7:0]);
    end
  endtask

  task automatic request_status();
    send_byte(1'b1, 8'h40);
  endtask

  // Host: takes a byte at every rising edge of tx_clk with tx_valid, tx_ready held at 1
  logic [127:0] received [$];
  logic [127:0] report_bytes = '0;
  int report_index = 0;
  int report_length = 0;
  longint clk_count = 0;
  longint last_byte_cycle = 0;

  always @(posedge clk)
    clk_count++;

  always @(posedge tx_clk) begin
    if (rst_n && tx_valid === 1'b1) begin
      last_byte_cycle = clk_count;
      if (tx_sop === 1'b1) begin
        if (report_index != 0)
          fail($sformatf("tx_sop after %0d bytes of a report", report_index));
        report_bytes = '0;
        report_index = 0;
        if (tx_data[7:6] == 2'b10)
          report_length = 12;
        else if (tx_data == 8'hC0)
          report_length = 16;
        else
          fail($sformatf("unknown report header %02h", tx_data));
      end else if (report_index == 0) begin
        fail($sformatf("byte %02h without tx_sop outside a report", tx_data));
      end
      if (report_length != 0 && (tx_sop === 1'b1 || report_index != 0)) begin
        report_bytes[127 - 8 * report_index -: 8] = tx_data;
        report_index++;
        if (report_index == report_length) begin
          received.push_back(report_bytes);
          report_index = 0;
        end
      end
    end
  end

  // Waits until no byte has come for the given number of clk cycles
  task automatic wait_quiet(input longint cycles);
    longint start;
    start = clk_count;
    while (clk_count - (last_byte_cycle > start ? last_byte_cycle : start) < cycles || report_index != 0)
      @(posedge clk);
  endtask

  task automatic wait_status(output logic [127:0] status);
    longint start;
    start = clk_count;
    while (received.size() == 0 && clk_count - start < 20000)
      @(posedge clk);
    if (received.size() == 0) begin
      fail("no status report");
      status = '0;
    end else begin
      status = received.pop_front();
      if (status[127:120] != 8'hC0)
        fail($sformatf("status expected, received %024h", status[127:32]));
    end
  endtask

  // Status report fields
  function automatic logic [15:0] status_field(input logic [127:0] status, input int first_byte);
    return status[127 - 8 * first_byte -: 16];
  endfunction

  // Status report that meets a set being taken. Two sets back to back, so the second
  // waits behind the first for 4L + 32 cycles, then a status request whose arrival moves
  // by 7 ns (under one clk period) from one repetition to the next, so some repetition
  // writes the report in the cycle that takes the waiting set. Fields of one report
  // must come from one cycle: the timestamp that the next set gets equals the count of
  // sets taken, since nothing clears the timestamp alone here, and a set is waiting
  // exactly while the second set of the pair is not yet taken.
  localparam int STATUS_LENGTH = 64;
  localparam int STATUS_STEPS = 32;
  localparam realtime STATUS_PAUSE_NS = 1010.0;
  localparam realtime STATUS_STEP_NS = 7.0;

  task automatic test_status_split();
    logic [127:0] status;
    int taken;
    int sets_taken;
    int next_timestamp;
    bit waiting;
    int seen_waiting;
    int seen_taken;

    write_register(8'h01, 16'(STATUS_LENGTH));
    write_register(8'h06, 16'd9);
    write_register(8'h02, 16'd60000);
    write_register(8'h03, 16'd0);
    write_register(8'h00, 16'h0001);
    idle(4);

    taken = 0;
    seen_waiting = 0;
    seen_taken = 0;
    for (int step = 0; step < STATUS_STEPS; step++) begin
      send_set(12'd100, 12'd0);
      send_set(12'd200, 12'd0);
      pause(STATUS_PAUSE_NS + step * STATUS_STEP_NS);
      request_status();
      idle(2);
      wait_status(status);
      wait_quiet(200);

      sets_taken = status_field(status, 3);
      next_timestamp = status_field(status, 14);
      waiting = status[127 - 8 * 13 - 5];
      if (waiting)
        seen_waiting++;
      else
        seen_taken++;
      if (!((sets_taken == taken + 1 && next_timestamp == taken + 1 && waiting) ||
            (sets_taken == taken + 2 && next_timestamp == taken + 2 && !waiting)))
        fail($sformatf("step %0d: status %032h gives %0d sets taken, next timestamp %0d, waiting %0b, after %0d sets",
                       step, status, sets_taken, next_timestamp, waiting, taken));
      if (status_field(status, 1) != 16'(4 * STATUS_LENGTH + 32) && !(taken == 0 && status_field(status, 1) == 0))
        fail($sformatf("step %0d: correlator_cycles %0d", step, status_field(status, 1)));
      if (status[127 - 8 * 5 -: 64] != '0)
        fail($sformatf("step %0d: error counters %016h", step, status[127 - 8 * 5 -: 64]));
      if (status[127 - 8 * 13 -: 5] != '0 || status[127 - 8 * 13 - 7] != 1'b1 ||
          status[127 - 8 * 13 - 6] != (sets_taken >= STATUS_LENGTH))
        fail($sformatf("step %0d: flags %02h with %0d sets taken", step, status[127 - 8 * 13 -: 8], sets_taken));
      taken += 2;
      idle(4);
    end

    // The sweep must reach both sides of the take
    $display("status reports with the second set waiting %0d, taken %0d", seen_waiting, seen_taken);
    if (seen_waiting == 0 || seen_taken == 0)
      fail("the request sweep did not cross the take of the waiting set");
  endtask

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.512;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    clocks_ready = 1'b1;

    #1;
    rst_n = 1'b0;
    #(RESET_NS);
    @(negedge rx_clk);
    rst_n = 1'b1;
    idle(4);

    case (test_name)
      "status_split": test_status_split();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase

    wait_quiet(500);
    while (received.size() != 0) begin
      fail($sformatf("report not expected: %032h", received.pop_front()));
    end
    $display("test %s: %0d errors", test_name, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish(0);
  end

  initial begin
    #(WATCHDOG_NS);
    $display("ERROR: watchdog time-out at %0.3f ns", $realtime);
    $display("BENCH FAIL");
    $finish(0);
  end

endmodule
