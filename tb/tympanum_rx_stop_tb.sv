`timescale 1ns / 1ps

// Tympanum-CDA bench for packets whose last byte is followed by a stopped rx_clk
module tympanum_rx_stop_tb;

  // input port, with inputs moved 8 ns after rx_clk rises
  localparam realtime RX_HIGH_NS = 19.230;
  localparam realtime RX_LOW_NS = 19.231;
  localparam realtime RX_PHASE_NS = 11.377;
  localparam realtime RX_DRIVE_NS = 8.0;
  localparam realtime STOP_NS = 20000.0;
  localparam realtime RESET_NS = 200.0;
  localparam realtime WATCHDOG_NS = 400000.0;

  // Reports that come late are still collected and checked, to show by how much.
  localparam realtime STATUS_SETTLE_NS = 3000.0;
  localparam realtime WINDOW_SETTLE_NS = 15000.0;

  // A packet acts within 7 clk cycles of the rx_clk edge that takes its last
  // byte. A status request is written within 16 cycles of its action, and an
  // idle correlator takes a set within 4. The output port launches a report's
  // first byte within 2 tx_clk periods of its writing, and the host samples it
  // half a period later.
  localparam int PACKET_CYCLES = 7;
  localparam int STATUS_CYCLES = PACKET_CYCLES + 16;
  localparam int TAKE_CYCLES = PACKET_CYCLES + 4;
  localparam int TX_LATENCY_PERIODS = 2;
  localparam int REPORT_STEP_CYCLES = 60;

  localparam int REF_LENGTH = 4;
  localparam int ARRIVAL_BYTES = 12;
  localparam int STATUS_BYTES = 16;

  // pins
  logic clk = 1'b0;
  logic rst_n = 1'b0;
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

  real period_ns = 7.512;
  string test_name = "";
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH ERROR at %0.3f ns: %s", $realtime, message);
  endtask

  // core clock
  bit clocks_ready = 1'b0;

  initial begin
    wait (clocks_ready);
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // rx_clk, stopped after the edge that takes an armed last byte
  bit stop_armed = 1'b0;
  bit stop_high = 1'b0;
  realtime stop_edge_ns = 0.0;
  realtime restart_ns = 0.0;
  int stops_done = 0;
  bit restart_pending = 1'b0;

  initial begin
    #(RX_PHASE_NS);
    forever begin
      bit stopping;
      rx_clk = 1'b1;
      if (restart_pending) begin
        restart_ns = $realtime;
        restart_pending = 1'b0;
        stops_done++;
      end
      stopping = stop_armed;
      stop_armed = 1'b0;
      if (stopping) begin
        stop_edge_ns = $realtime;
        restart_pending = 1'b1;
      end
      if (stopping && stop_high)
        #(STOP_NS);
      #(RX_HIGH_NS);
      rx_clk = 1'b0;
      if (stopping && !stop_high)
        #(STOP_NS);
      #(RX_LOW_NS);
    end
  end

  // input port driver
  task automatic put_byte(input logic [7:0] value, input bit sop);
    @(posedge rx_clk);
    #(RX_DRIVE_NS);
    rx_data = value;
    rx_valid = 1'b1;
    rx_sop = sop;
  endtask

  task automatic end_bytes();
    @(posedge rx_clk);
    #(RX_DRIVE_NS);
    rx_valid = 1'b0;
    rx_sop = 1'b0;
  endtask

  task automatic put_packet(input logic [7:0] packet [], input bit stop, input bit high);
    foreach (packet[i]) begin
      put_byte(packet[i], i == 0);
      if (stop && i == packet.size() - 1) begin
        stop_high = high;
        stop_armed = 1'b1;
      end
    end
    end_bytes();
  endtask

  task automatic register_write(input logic [7:0] address, input logic [15:0] value);
    logic [7:0] packet [];
    packet = '{8'h20, address, value[15:8], value[7:0]};
    put_packet(packet, 1'b0, 1'b0);
  endtask

  // tap 3 of the reference at 1 + 0j, every other tap 0
  task automatic load_reference(input bit reference);
    logic [7:0] packet [];
    packet = new[1025];
    foreach (packet[i])
      packet[i] = 8'h00;
    packet[0] = reference ? 8'h31 : 8'h30;
    packet[7] = 8'h01;
    put_packet(packet, 1'b0, 1'b0);
  endtask

  task automatic sample_set(input logic [11:0] in_phase, input bit stop, input bit high);
    logic [7:0] packet [];
    packet = new[25];
    packet[0] = 8'h10;
    for (int channel = 0; channel < 8; channel++) begin
      packet[1 + 3 * channel] = in_phase[11:4];
      packet[2 + 3 * channel] = {in_phase[3:0], 4'h0};
      packet[3 + 3 * channel] = 8'h00;
    end
    put_packet(packet, stop, high);
  endtask

  // host side of the output port
  typedef struct {
    logic [7:0] data [16];
    int length;
    realtime first_ns;
    realtime last_ns;
  } report_t;

  report_t reports [$];
  report_t current;
  bit in_report = 1'b0;
  int expected_length = 0;

  always @(posedge tx_clk) begin
    if (tx_valid) begin
      if (tx_sop) begin
        if (in_report)
          fail($sformatf("report with header %02h cut after %0d bytes", current.data[0], current.length));
        in_report = 1'b1;
        current.length = 0;
        current.first_ns = $realtime;
        if (tx_data == 8'hC0)
          expected_length = STATUS_BYTES;
        else if (tx_data[7:6] == 2'b10)
          expected_length = ARRIVAL_BYTES;
        else begin
          fail($sformatf("unknown report header %02h", tx_data));
          expected_length = 1;
        end
      end else if (!in_report) begin
        fail($sformatf("byte %02h outside a report", tx_data));
      end
      if (in_report) begin
        current.data[current.length] = tx_data;
        current.length++;
        if (current.length == expected_length) begin
          current.last_ns = $realtime;
          reports.push_back(current);
          in_report = 1'b0;
        end
      end
    end else if (in_report) begin
      fail("gap within a report while tx_ready is 1");
    end
  end

  function automatic string report_text(input report_t report);
    string text = "";
    for (int i = 0; i < report.length; i++)
      text = {text, $sformatf("%02h", report.data[i])};
    return text;
  endfunction

  // Each stop must end on schedule, with no rising edge of rx_clk inside it.
  task automatic wait_restart(input int stop_number);
    wait (stops_done == stop_number);
    if (restart_ns - stop_edge_ns < STOP_NS)
      fail($sformatf("rx_clk rose %0.3f ns after the last byte's edge", restart_ns - stop_edge_ns));
  endtask

  task automatic check_timing(input report_t report, input realtime bound_ns, input string what);
    if (report.first_ns <= stop_edge_ns)
      fail($sformatf("%s starts before the last byte's edge", what));
    if (report.first_ns - stop_edge_ns > bound_ns)
      fail($sformatf("%s starts %0.3f ns after the last byte's edge, bound %0.3f ns", what,
                     report.first_ns - stop_edge_ns, bound_ns));
    if (report.last_ns >= restart_ns)
      fail($sformatf("%s ends %0.3f ns after rx_clk restarts", what, report.last_ns - restart_ns));
  endtask

  realtime tx_period_ns;

  function automatic realtime port_latency_ns();
    return TX_LATENCY_PERIODS * tx_period_ns + tx_period_ns / 2.0;
  endfunction

  // chip reset and references
  task automatic setup_chip();
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    repeat (4) @(posedge rx_clk);
    load_reference(1'b0);
    load_reference(1'b1);
  endtask

  // status request, with rx_clk held low and then held high
  task automatic status_stop();
    logic [7:0] request [];
    report_t report;
    int count_before;
    string expected;

    request = '{8'h40};
    expected = {"c0", {30{"0"}}};
    setup_chip();
    for (int form = 0; form < 2; form++) begin
      string what;
      what = form ? "status report, rx_clk held high" : "status report, rx_clk held low";
      count_before = reports.size();
      put_packet(request, 1'b1, form == 1);
      wait_restart(form + 1);
      #(STATUS_SETTLE_NS);
      if (reports.size() != count_before + 1) begin
        fail($sformatf("%s: %0d reports, 1 expected", what, reports.size() - count_before));
      end else begin
        report = reports[count_before];
        if (report_text(report) != expected)
          fail($sformatf("%s: %s, expected %s", what, report_text(report), expected));
        check_timing(report, STATUS_CYCLES * period_ns + port_latency_ns(), what);
        $display("%s: first byte %0.3f ns and last byte %0.3f ns after the last byte's edge, rx_clk restarts at %0.3f ns",
                 what, report.first_ns - stop_edge_ns, report.last_ns - stop_edge_ns, restart_ns - stop_edge_ns);
      end
      repeat (40) @(posedge rx_clk);
    end
  endtask

  // window closed by a set whose last byte is followed by the stop
  task automatic window_stop();
    report_t report;
    realtime bound_ns;
    string expected;
    logic [7:0] header;
    logic [7:0] reset_packet [];

    reset_packet = '{8'h50};
    setup_chip();
    register_write(8'h01, 16'(REF_LENGTH));
    register_write(8'h02, 16'd2);
    register_write(8'h03, 16'd0);
    register_write(8'h06, 16'd0);
    register_write(8'h00, 16'h0001);
    put_packet(reset_packet, 1'b0, 1'b0);
    repeat (3)
      sample_set(12'd0, 1'b0, 1'b0);
    sample_set(12'd2000, 1'b0, 1'b0);
    sample_set(12'd100, 1'b0, 1'b0);
    if (reports.size() != 0)
      fail($sformatf("%0d reports before the window closes", reports.size()));
    sample_set(12'd100, 1'b1, 1'b0);
    wait_restart(1);
    #(WINDOW_SETTLE_NS);

    // P = 2000, A = 0, B = 100 at T = 3, so phi = 3, tau = 771, and F = 31
    if (reports.size() != 16)
      fail($sformatf("%0d arrival reports, 16 expected", reports.size()));
    bound_ns = (TAKE_CYCLES + 4 * REF_LENGTH + 32 + REPORT_STEP_CYCLES) * period_ns + port_latency_ns();
    for (int i = 0; i < reports.size() && i < 16; i++) begin
      report = reports[i];
      header = 8'h80 | 8'((i % 2) << 3) | 8'(i / 2);
      expected = $sformatf("%02h0003030007d000001f0000", header);
      if (report_text(report) != expected)
        fail($sformatf("arrival report %0d: %s, expected %s", i, report_text(report), expected));
      check_timing(report, i == 0 ? bound_ns : STOP_NS, $sformatf("arrival report %0d", i));
    end
    if (reports.size() > 0)
      $display("arrival reports: first byte %0.3f ns and last byte %0.3f ns after the last byte's edge, rx_clk restarts at %0.3f ns",
               reports[0].first_ns - stop_edge_ns, reports[reports.size() - 1].last_ns - stop_edge_ns,
               restart_ns - stop_edge_ns);
  endtask

  initial begin
    #(WATCHDOG_NS);
    $display("BENCH FAIL watchdog at %0.3f ns", $realtime);
    $finish;
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "status_stop";
    void'($value$plusargs("period_ns=%f", period_ns));
    tx_period_ns = 8 * period_ns;
    clocks_ready = 1'b1;

    case (test_name)
      "status_stop": status_stop();
      "window_stop": window_stop();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    repeat (100) @(posedge clk);
    if (in_report)
      fail("report still open at the end");
    if (errors == 0) begin
      $display("%s: no errors", test_name);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  end

endmodule
