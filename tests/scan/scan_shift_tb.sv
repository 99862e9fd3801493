// Scan shift and capture through every chain of the placed netlist
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int OUTPUTS = 10;
  localparam int PATTERNS = 4;
  localparam real SHIFT_PERIOD_NS = 40.0;
  localparam real CAPTURE_PERIOD_NS = 7.512;
  localparam real NEXT_EDGE_MIN_NS = 20.0;
  localparam real SCAN_EN_AFTER_EDGE_NS = 1.0;
  localparam real SCAN_EN_BEFORE_CAPTURE_NS = 5.0;
  localparam real SCAN_EN_BEFORE_SHIFT_NS = 10.0;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       scan_en = 1'b1;
  logic [7:0] rx_data = '0;
  wire  [7:0] tx_data;
  wire        tx_clk;
  wire        tx_valid;
  wire        tx_sop;
  wire        irq;

  string      lengths_text;
  string      outputs_text;
  int         length [CHAINS];
  int         longest;
  int         total;
  int         failures;
  int         compared;
  logic [30:0] lfsr [CHAINS];
  bit         sent [CHAINS][$];
  bit         received [CHAINS][$];

  // tester program in capture
  real        strobe_ns;
  real        next_edge_ns;
  int         output_chain [OUTPUTS];
  int         output_bit [OUTPUTS];
  bit         strobed [OUTPUTS];
  bit         unloaded [CHAINS][$];
  int         matched;
  int         ones;

  tympanum dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .rx_clk   (1'b0),
    .rx_data  (rx_data),
    .rx_valid (1'b0),
    .rx_sop   (1'b0),
    .tx_clk   (tx_clk),
    .tx_data  (tx_data),
    .tx_valid (tx_valid),
    .tx_sop   (tx_sop),
    .tx_ready (1'b0),
    .sync     (1'b0),
    .irq      (irq),
    .scan_en  (scan_en),
    .test_mode(1'b1)
  );

  function automatic string output_name(int index);
    return (index < 8) ? $sformatf("tx_data[%0d]", index) : (index == 8) ? "tx_valid" : "tx_sop";
  endfunction

  function automatic bit tester_output(int index);
    return (index < 8) ? tx_data[index] : (index == 8) ? tx_valid : tx_sop;
  endfunction

  // One shift cycle. Inputs change a quarter period after the rising edge, and the
  // outputs are read there too, long after the edge and before any latch opens.
  task automatic shift_cycle(input bit record_stream);
    clk = 1'b1;
    #(SHIFT_PERIOD_NS / 4);

    // The shift constraints give scan_en's path to the outputs a second period, so no
    // output is read before a clk edge has followed scan_en's last change.
    assert (scan_en_change_ns < last_edge_ns)
    else begin
      failures++;
      $display("SCAN FAIL outputs read %0.3f ns after scan_en moved, with no clk edge between",
               $realtime - scan_en_change_ns);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (record_stream) begin
        received[chain].push_back(tx_data[chain]);
      end else begin
        unloaded[chain].push_back(tx_data[chain]);
      end
      lfsr[chain] = {lfsr[chain][29:0], lfsr[chain][30] ^ lfsr[chain][27]};
      rx_data[chain] = lfsr[chain][0];
      if (record_stream) begin
        sent[chain].push_back(lfsr[chain][0]);
      end
    end
    #(SHIFT_PERIOD_NS / 4);
    clk = 1'b0;
    #(SHIFT_PERIOD_NS / 2);
  endtask

  // Delay at which every received bit equals the one sent that many cycles before,
  // or -1 where no delay up to the run's length fits.
  function automatic int measured_length(int chain);
    for (int delay = 0; delay < total - 16; delay++) begin
      bit fits;
      fits = 1'b1;
      for (int cycle = delay; cycle < total && fits; cycle++) begin
        fits = (received[chain][cycle] == sent[chain][cycle - delay]);
      end
      if (fits) begin
        return delay;
      end
    end
    return -1;
  endfunction

  // Capture edge and strobe checks
  // The capture constraints give the tester outputs two clk periods, which holds only
  // while the tester strobes them two periods after the capture edge and gives the
  // next edge no sooner than 20 ns after it.
  realtime    capture_edge_ns = -1.0;
  realtime    last_edge_ns = -1.0;
  event       strobe;

  // scan_en window
  // The shift and capture constraints time scan_en from 1 ns after a clk edge to 10 ns
  // before a shift edge and 5 ns before a capture edge, so the tester moves it only there.
  realtime    scan_en_change_ns = -1.0;

  // The simulator may count the initial value as a change at time 0.
  always @(scan_en) begin
    if ($realtime > 0.0) begin
      scan_en_change_ns = $realtime;
      assert (last_edge_ns < 0.0 || $realtime - last_edge_ns >= SCAN_EN_AFTER_EDGE_NS - 0.001)
      else begin
        failures++;
        $display("SCAN FAIL scan_en moved %0.3f ns after a clk edge, %0.1f ns is the least",
                 $realtime - last_edge_ns, SCAN_EN_AFTER_EDGE_NS);
      end
    end
  end

  always @(posedge clk) begin
    if (scan_en_change_ns > last_edge_ns) begin
      assert ($realtime - scan_en_change_ns >= (scan_en ? SCAN_EN_BEFORE_SHIFT_NS : SCAN_EN_BEFORE_CAPTURE_NS) - 0.001)
      else begin
        failures++;
        $display("SCAN FAIL scan_en moved %0.3f ns before a %0s edge, %0.1f ns is the least",
                 $realtime - scan_en_change_ns, scan_en ? "shift" : "capture",
                 scan_en ? SCAN_EN_BEFORE_SHIFT_NS : SCAN_EN_BEFORE_CAPTURE_NS);
      end
    end
    if (capture_edge_ns >= 0.0) begin
      assert ($realtime - capture_edge_ns >= NEXT_EDGE_MIN_NS - 0.001)
      else begin
        failures++;
        $display("SCAN FAIL next clk edge %0.3f ns after the capture edge, %0.0f ns is the least",
                 $realtime - capture_edge_ns, NEXT_EDGE_MIN_NS);
      end
    end
    capture_edge_ns = scan_en ? -1.0 : $realtime;
    last_edge_ns = $realtime;
  end

  always @(strobe) begin
    assert (capture_edge_ns >= 0.0 && last_edge_ns == capture_edge_ns)
    else begin
      failures++;
      $display("SCAN FAIL outputs strobed with no capture edge as the last clk edge");
    end
    assert (capture_edge_ns < 0.0 || $realtime - capture_edge_ns >= 2.0 * CAPTURE_PERIOD_NS - 0.001)
    else begin
      failures++;
      $display("SCAN FAIL outputs strobed %0.3f ns after the capture edge, two clk periods are %0.3f ns",
               $realtime - capture_edge_ns, 2.0 * CAPTURE_PERIOD_NS);
    end
    // The capture constraints give scan_en's path to the outputs a third period.
    assert (!scan_en && $realtime - scan_en_change_ns >= SCAN_EN_BEFORE_CAPTURE_NS + 2.0 * CAPTURE_PERIOD_NS - 0.001)
    else begin
      failures++;
      $display("SCAN FAIL outputs strobed %0.3f ns after scan_en fell, %0.3f ns is the least",
               $realtime - scan_en_change_ns, SCAN_EN_BEFORE_CAPTURE_NS + 2.0 * CAPTURE_PERIOD_NS);
    end
  end

  initial begin
    if ($value$plusargs("lengths=%s", lengths_text) == 0
        || $sscanf(lengths_text, "%d,%d,%d,%d,%d,%d,%d,%d", length[0], length[1], length[2],
                   length[3], length[4], length[5], length[6], length[7]) != CHAINS) begin
      $display("SCAN FAIL no +lengths= with the eight stitched chain lengths");
      $finish;
    end
    if ($value$plusargs("outputs=%s", outputs_text) == 0
        || $sscanf(outputs_text, "%d:%d,%d:%d,%d:%d,%d:%d,%d:%d,%d:%d,%d:%d,%d:%d,%d:%d,%d:%d",
                   output_chain[0], output_bit[0], output_chain[1], output_bit[1],
                   output_chain[2], output_bit[2], output_chain[3], output_bit[3],
                   output_chain[4], output_bit[4], output_chain[5], output_bit[5],
                   output_chain[6], output_bit[6], output_chain[7], output_bit[7],
                   output_chain[8], output_bit[8], output_chain[9], output_bit[9]) != 2 * OUTPUTS) begin
      $display("SCAN FAIL no +outputs= with the chain and unload bit of every tester output");
      $finish;
    end

    // The test program's capture timing, which a fault run moves out of its bounds.
    if ($value$plusargs("strobe_ns=%f", strobe_ns) == 0) begin
      strobe_ns = 2.0 * CAPTURE_PERIOD_NS;
    end
    if ($value$plusargs("next_edge_ns=%f", next_edge_ns) == 0) begin
      next_edge_ns = SHIFT_PERIOD_NS;
    end
    if (strobe_ns <= CAPTURE_PERIOD_NS / 2 || strobe_ns + 1.0 >= next_edge_ns) begin
      $display("SCAN FAIL strobe at %0.3f ns must fall between the capture pulse and the next edge at %0.3f ns",
               strobe_ns, next_edge_ns);
      $finish;
    end

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = (length[chain] > longest) ? length[chain] : longest;
      lfsr[chain] = 31'h1234567 + 31'(chain) * 31'h0badf00d;
    end
    failures = 0;

    // Every chain is loaded and then unloaded in full, with some bits to spare.
    total = 2 * longest + 32;

    // reset in test mode
    repeat (4) begin
      shift_cycle(1'b0);
    end
    rst_n = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      unloaded[chain].delete();
    end

    // shift
    for (int cycle = 0; cycle < total; cycle++) begin
      shift_cycle(1'b1);
    end

    // check shift
    compared = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int measured;
      measured = measured_length(chain);
      if (measured == length[chain]) begin
        compared += total - measured;
        $display("chain %0d: %0d shift cycles, %0d bits out as shifted in", chain, measured, total - measured);
      end else if (measured < 0) begin
        failures++;
        $display("SCAN FAIL chain %0d: no shift length fits the bits out, %0d cycles stitched", chain, length[chain]);
      end else begin
        failures++;
        $display("SCAN FAIL chain %0d: %0d shift cycles, %0d stitched", chain, measured, length[chain]);
      end
    end

    // capture
    // Each pattern's unload shifts in the next one's load, and the last unload loads
    // nothing that is used.
    matched = 0;
    ones = 0;
    for (int pattern = 0; pattern <= PATTERNS; pattern++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        unloaded[chain].delete();
      end
      if (pattern > 0) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          unloaded[chain].push_back(tx_data[chain]);
        end
      end
      for (int cycle = 0; cycle < longest; cycle++) begin
        shift_cycle(1'b0);
      end

      // compare the last strobe with its registers' unload bits
      if (pattern > 0) begin
        for (int index = 0; index < OUTPUTS; index++) begin
          bit unload_bit;
          unload_bit = unloaded[output_chain[index]][output_bit[index]];
          if (strobed[index] == unload_bit) begin
            matched++;
            ones += strobed[index];
          end else begin
            failures++;
            $display("SCAN FAIL pattern %0d: %s strobed %0d after capture, its register unloads %0d as bit %0d of chain %0d",
                     pattern, output_name(index), strobed[index], unload_bit, output_bit[index], output_chain[index]);
          end
        end
      end
      if (pattern == PATTERNS) begin
        break;
      end

      // The capture edge comes one shift half period after scan_en falls, and the
      // pulse is as wide as in functional use.
      scan_en = 1'b0;
      #(SHIFT_PERIOD_NS / 2);
      clk = 1'b1;
      #(CAPTURE_PERIOD_NS / 2);
      clk = 1'b0;
      #(strobe_ns - CAPTURE_PERIOD_NS / 2);
      for (int index = 0; index < OUTPUTS; index++) begin
        strobed[index] = tester_output(index);
      end
      ->strobe;
      #((next_edge_ns - strobe_ns) / 2);
      scan_en = 1'b1;
      #((next_edge_ns - strobe_ns) / 2);
    end

    if (failures == 0) begin
      $display("SCAN PASS %0d chains, %0d bits out as shifted in over %0d cycles at %0.0f ns",
               CHAINS, compared, total, SHIFT_PERIOD_NS);
      $display("SCAN PASS %0d captures, %0d tester outputs strobed %0.3f ns after the capture edge as their registers unload them (%0d ones), next edge %0.3f ns after it",
               PATTERNS, matched, strobe_ns, ones, next_edge_ns);
    end
    $finish;
  end

endmodule
