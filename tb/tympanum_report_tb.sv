`timescale 1ns / 1ps

// Tympanum-CDA report timing testbench: status reports that meet a set being taken, and
// detector clears that meet a report step
module tympanum_report_tb;

  localparam realtime RX_HIGH_NS = 19.230;
  localparam realtime RX_LOW_NS = 19.231;
  localparam realtime RESET_NS = 200.0;
  localparam realtime RX_PERIOD_NS = RX_HIGH_NS + RX_LOW_NS;
  localparam realtime WATCHDOG_NS = 6.0e6;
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

  // A reference whose only tap is 1 at tap index
  task automatic load_reference(input logic reference, input int tap);
    send_byte(1'b1, {7'b0011000, reference});
    for (int k = 0; k < 512; k++) begin
      send_byte(1'b0, (k == tap) ? 8'd1 : 8'd0);
      send_byte(1'b0, 8'd0);
    end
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


  // Status requests while the host holds tx_ready at 0. The report memory takes 32
  // reports, so the last two requests find it full and are dropped and counted.
  task automatic test_status_full();
    logic [127:0] status;
    @(posedge tx_clk);
    #4;
    tx_ready = 1'b0;
    for (int request = 0; request < 34; request++) begin
      request_status();
      idle(3);
    end
    idle(20);
    @(posedge tx_clk);
    #4;
    tx_ready = 1'b1;
    wait_quiet(500);
    if (received.size() != 32)
      fail($sformatf("%0d status reports from 34 requests with room for 32", received.size()));
    while (received.size() != 0) begin
      status = received.pop_front();
      if (status[127:120] != 8'hC0 || status_field(status, 11) != 16'd0)
        fail($sformatf("stored status %032h", status));
    end
    request_status();
    idle(2);
    wait_status(status);
    if (status_field(status, 11) != 16'd2)
      fail($sformatf("REPORTS_DROPPED %0d after two dropped status reports", status_field(status, 11)));
  endtask

  // Reference model of correlation, peak detection, interpolation and the scale seed,
  // for sets whose samples have Q at 0 and references with real taps
  int length = 512;
  int window = 1024;
  int threshold = 256;
  int magnitude_shift = 10;
  int nominal = 0;
  int tolerance = 16;
  int reference_taps [2][512];
  int history [8][$];
  int sets_taken = 0;
  int sets_since_clear = 0;
  int window_count = 0;
  longint m1 [16];
  longint m2 [16];
  longint noise_floor [16];
  bit holds [16];
  longint peak [16];
  longint left [16];
  longint right [16];
  longint peak_time [16];
  longint peak_floor [16];
  bit held_valid [8];
  longint held_arrival [8];
  logic [127:0] step_reports [$];

  function automatic void model_clear();
    for (int i = 0; i < 16; i++) begin
      m1[i] = 0;
      m2[i] = 0;
      noise_floor[i] = 0;
      holds[i] = 1'b0;
    end
    for (int c = 0; c < 8; c++)
      held_valid[c] = 1'b0;
    window_count = 0;
    sets_since_clear = 0;
  endfunction

  function automatic longint signed24(input longint value);
    longint wrapped;
    wrapped = value & 64'hffffff;
    return (wrapped >= 64'h800000) ? wrapped - 64'h1000000 : wrapped;
  endfunction

  function automatic longint model_arrival(input int i);
    longint n;
    longint d;
    longint phi;
    n = (left[i] > right[i]) ? left[i] - right[i] : right[i] - left[i];
    d = 2 * peak[i] - left[i] - right[i];
    phi = (128 * n) / d;
    if (left[i] > right[i])
      phi = -phi;
    return (256 * peak_time[i] + phi) & 64'hffffff;
  endfunction

  function automatic void model_report(input int c, input int r, input longint tau, input bit seed_valid,
                                       input longint sigma);
    int i;
    i = c + 8 * r;
    step_reports.push_back({2'b10, 1'b0, seed_valid, 1'(r), 3'(c), 24'(tau), 24'(peak[i]),
                            24'(peak_floor[i]), 16'(sigma), 32'b0});
  endfunction

  // Report step of a window close, into step_reports
  function automatic void model_report_step();
    longint tau_up;
    longint tau_down;
    longint e;
    longint size;
    longint sigma;
    bit seed_valid;
    bit down_first;
    step_reports.delete();
    for (int c = 0; c < 8; c++) begin
      tau_up = holds[c] ? model_arrival(c) : 0;
      tau_down = holds[c + 8] ? model_arrival(c + 8) : 0;
      down_first = holds[c] && holds[c + 8] && signed24(tau_down - tau_up) < 0;
      for (int turn = 0; turn < 2; turn++) begin
        if ((turn == 0) == down_first && holds[c + 8]) begin
          seed_valid = 1'b0;
          sigma = 0;
          if (held_valid[c] && nominal != 0) begin
            e = signed24(tau_down - held_arrival[c]) - 256 * nominal;
            size = (e < 0) ? -e : e;
            if (size <= 256 * tolerance) begin
              seed_valid = 1'b1;
              sigma = (256 * size) / nominal;
              if (sigma > 32767)
                sigma = 32767;
              if (e < 0)
                sigma = -sigma;
            end
          end
          model_report(c, 1, tau_down, seed_valid, sigma);
        end
        if ((turn == 0) != down_first && holds[c]) begin
          model_report(c, 0, tau_up, 1'b0, 0);
          held_arrival[c] = tau_up;
          held_valid[c] = 1'b1;
        end
      end
    end
    for (int i = 0; i < 16; i++)
      holds[i] = 1'b0;
  endfunction

  // One set taken, every channel c with sample I = samples[c] and Q = 0. Returns 1 when
  // the set closes a window, with its reports in step_reports.
  function automatic bit model_set(input int samples [8]);
    longint tp;
    longint m;
    longint u;
    longint difference;
    int n;
    bit close;
    n = sets_taken;
    for (int c = 0; c < 8; c++)
      history[c].push_back(samples[c]);
    tp = (n == 0) ? 0 : (n - 1) & 16'hffff;
    sets_taken++;
    sets_since_clear++;
    if (sets_since_clear < length)
      return 1'b0;

    close = window_count >= window;
    window_count = close ? 1 : window_count + 1;
    for (int i = 0; i < 16; i++) begin
      u = 0;
      for (int k = 0; k < length; k++)
        u += longint'(history[i % 8][n - length + 1 + k]) * reference_taps[i / 8][k];
      m = (u < 0) ? -u : u;
      m = m >> magnitude_shift;
      if (m > 19'h7ffff)
        m = 19'h7ffff;
      if (m1[i] > m2[i] && m1[i] >= m && m1[i] > noise_floor[i] + threshold) begin
        if (!holds[i] || m1[i] > peak[i]) begin
          holds[i] = 1'b1;
          peak[i] = m1[i];
          left[i] = m2[i];
          right[i] = m;
          peak_time[i] = tp;
          peak_floor[i] = noise_floor[i];
        end
      end
      difference = m - noise_floor[i];
      noise_floor[i] = noise_floor[i] + (difference >>> 6);
      m2[i] = m1[i];
      m1[i] = m;
    end
    if (close)
      model_report_step();
    return close;
  endfunction

  // Reports received against the reports expected, in order. The last step's reports
  // may be cut short by a clear, but what comes out of it is its first reports as the
  // step computed them before the clear.
  logic [127:0] expected [$];
  logic [127:0] cut_step [$];

  task automatic check_reports(input string where, output int cut_written);
    logic [127:0] report;
    cut_written = 0;
    while (received.size() != 0) begin
      report = received.pop_front();
      if (expected.size() != 0) begin
        if (report !== expected[0])
          fail($sformatf("%s: expected %024h received %024h", where, expected[0][127:32], report[127:32]));
        void'(expected.pop_front());
      end else if (cut_written < cut_step.size()) begin
        if (report !== cut_step[cut_written])
          fail($sformatf("%s: report %0d of the step that the clear ended: expected %024h received %024h",
                         where, cut_written, cut_step[cut_written][127:32], report[127:32]));
        cut_written++;
      end else begin
        fail($sformatf("%s: report %024h after the step that the clear ended", where, report[127:32]));
      end
    end
    if (expected.size() != 0)
      fail($sformatf("%s: %0d reports missing, the first %024h", where, expected.size(), expected[0][127:32]));
    expected.delete();
    cut_step.delete();
  endtask

  task automatic send_model_set(input int samples [8]);
    send_byte(1'b1, 8'h10);
    for (int channel = 0; channel < 8; channel++) begin
      send_byte(1'b0, 8'(samples[channel] >> 4));
      send_byte(1'b0, {4'(samples[channel]), 4'b0});
      send_byte(1'b0, 8'h00);
    end
    if (model_set(samples))
      foreach (step_reports[i])
        expected.push_back(step_reports[i]);
  endtask

  // Clear at the end of a packet whose last byte comes last_byte_ns after the previous
  // byte sent: a REF_LENGTH write of the same length, or CONTROL 0 and then 1.
  task automatic clear_detectors(input bit by_control, input realtime last_byte_ns);
    logic [7:0] bytes [$];
    if (by_control)
      bytes = '{8'h20, 8'h00, 8'h00, 8'h00, 8'h20, 8'h00, 8'h00, 8'h01};
    else
      bytes = '{8'h20, 8'h01, 8'h00, 8'(length)};
    for (int i = 0; i < bytes.size() - 1; i++)
      send_byte(i % 4 == 0, bytes[i]);
    if (last_byte_ns > bytes.size() * RX_PERIOD_NS)
      pause(last_byte_ns - bytes.size() * RX_PERIOD_NS);
    send_byte(1'b0, bytes[bytes.size() - 1]);
    idle(2);
    model_clear();
  endtask

  task automatic configure(input int up_tap, input int down_tap, input int window_sets, input int spacing);
    write_register(8'h00, 16'h0000);
    idle(300);
    length = 8;
    window = window_sets;
    threshold = 50;
    magnitude_shift = 0;
    nominal = spacing;
    tolerance = 3;
    for (int k = 0; k < 512; k++) begin
      reference_taps[0][k] = (k == up_tap) ? 1 : 0;
      reference_taps[1][k] = (k == down_tap) ? 1 : 0;
    end
    load_reference(1'b0, up_tap);
    load_reference(1'b1, down_tap);
    write_register(8'h01, 16'(length));
    write_register(8'h02, 16'(window));
    write_register(8'h03, 16'(threshold));
    write_register(8'h06, 16'(magnitude_shift));
    write_register(8'h04, 16'(nominal));
    write_register(8'h05, 16'(tolerance));
    write_register(8'h00, 16'h0001);
    idle(4);
    model_clear();
  endtask

  // Detector clear that lands in a report step. Nine quiet sets and five with a peak
  // on every channel, so that the last set closes a window with a report per channel.
  // The clear's last byte then moves across the step from one repetition to the next.
  // Reports of the step that come out must be its first ones, as computed before the
  // clear, and nothing may follow them.
  localparam int SET_GAP = 10;
  localparam realtime CUT_FIRST_NS = 300.0;
  localparam realtime CUT_STEP_NS = 70.0;
  localparam int CUT_STEPS = 16;
  localparam int PEAK [5] = '{900, 1800, 900, 0, 0};

  task automatic test_clear_in_step();
    int samples [8];
    int cut_written;
    int cut_inside;
    realtime last_byte_ns;
    string where;

    cut_inside = 0;
    for (int form = 0; form < 2; form++) begin
      // Form 1: the down-chirp peak NOMINAL sets after the up-chirp peak, in the next
      // window. Form 2: the down-chirp peak two sets ahead, in the same window.
      if (form == 0)
        configure(7, 5, 2, 2);
      else
        configure(5, 7, 6, 4);
      received.delete();
      expected.delete();

      for (int by_control = 0; by_control < 2; by_control++) begin
        for (int step = 0; step < CUT_STEPS + 2; step++) begin
          for (int s = 0; s < 14; s++) begin
            for (int c = 0; c < 8; c++)
              samples[c] = (s < 9) ? (3 * s + c) % 9 : PEAK[s - 9];
            send_model_set(samples);
            if (s < 13)
              idle(SET_GAP);
          end

          // The last window's reports may be cut
          if (step_reports.size() == 0 || expected.size() < step_reports.size())
            fail("the last set closes no window");
          repeat (step_reports.size())
            cut_step.push_front(expected.pop_back());

          if (step == 0)
            last_byte_ns = 250.0;
          else if (step == CUT_STEPS + 1)
            last_byte_ns = 4000.0;
          else
            last_byte_ns = CUT_FIRST_NS + (step - 1) * CUT_STEP_NS;
          clear_detectors(by_control, last_byte_ns);
          idle(40);
          wait_quiet(1000);

          where = $sformatf("form %0d, %s, clear %0.0f ns after the last set", form + 1,
                            by_control ? "CONTROL 0 then 1" : "REF_LENGTH write", last_byte_ns);
          check_reports(where, cut_written);
          $display("%s: %0d of %0d reports of the step", where, cut_written, step_reports.size());
          if (cut_written > 0 && cut_written < step_reports.size())
            cut_inside++;
        end
      end
    end

    if (cut_inside < 4)
      fail($sformatf("only %0d clears landed inside a report step", cut_inside));

    // Nothing dropped or malformed, and the model's count of sets
    request_status();
    idle(2);
    begin
      logic [127:0] status;
      wait_status(status);
      if (status_field(status, 3) != 16'(sets_taken) || status[127 - 8 * 5 -: 64] != '0)
        fail($sformatf("status %032h after %0d sets", status, sets_taken));
    end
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
      "clear_in_step": test_clear_in_step();
      "status_full": test_status_full();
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
