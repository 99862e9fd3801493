// The sequencer against a history memory that holds set numbers in place of samples, with every
// input free. Sets are numbered by take. Only one word, at a free constant index, is kept, and
// a read of any other word gives an unknown value that is not checked. Every solver step is a
// clk cycle.
module sequencer_position (
  input logic        clk,
  input logic        reset_n,
  input logic        set_valid,
  input logic        acquisition_reset,
  input logic        cfg_clear,
  input logic        sync_pulse,
  input logic [9:0]  cfg_ref_length,
  input logic [3:0]  cfg_mag_shift,
  input logic [15:0] cfg_window,
  input logic [63:0] coefficient_word,
  input logic        report_busy
);

  logic       set_take;
  logic       history_write;
  logic [1:0] history_read_enable;
  logic [7:0] history_address;
  logic       lanes_enable;
  logic       upper_channel;
  logic       odd_sample;
  logic       pair_select;

  tympanum_sequencer u_sequencer (
    .clk(clk), .reset_n(reset_n), .set_valid(set_valid), .set_take(set_take),
    .acquisition_reset(acquisition_reset), .cfg_clear(cfg_clear), .sync_pulse(sync_pulse),
    .cfg_ref_length(cfg_ref_length), .cfg_mag_shift(cfg_mag_shift), .cfg_window(cfg_window),
    .history_write(history_write), .history_read_enable(history_read_enable),
    .history_address(history_address), .coefficient_read_enable(), .coefficient_address(),
    .coefficient_word(coefficient_word), .lanes_enable(lanes_enable),
    .upper_channel(upper_channel), .odd_sample(odd_sample), .pair_select(pair_select),
    .coefficient_real_digits(), .coefficient_imaginary_digits(), .first_tap(), .last_tap(),
    .magnitude_shift(), .detector_clear(), .magnitude_valid(), .magnitude_round(),
    .previous_timestamp(), .report_start(), .report_busy(report_busy),
    .status_correlator_cycles(), .status_sets_taken(), .status_active(),
    .status_next_timestamp()
  );

  // Start from reset
  logic       started = 1'b0;
  logic       reset_before;
  logic [7:0] tracked_word;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    reset_before <= !reset_n;
    tracked_word <= tracked_word;
  end

  // Set numbers
  // The pair register holds set last_set, so a pair write stores sets last_set + 1 and last_set.
  logic [15:0] last_set;
  logic [9:0]  sets_since_clear;
  logic [9:0]  sets_since_reset;
  logic [9:0]  set_length;
  logic        set_checked;

  always_ff @(posedge clk) begin
    if (set_take) begin
      last_set <= last_set + 16'd1;
      set_length <= cfg_ref_length;
    end

    if (!reset_n || cfg_clear || acquisition_reset) begin
      sets_since_clear <= 10'd0;
    end else if (set_take && !sets_since_clear[9]) begin
      sets_since_clear <= sets_since_clear + 10'd1;
    end

    if (!reset_n || acquisition_reset) begin
      sets_since_reset <= 10'd0;
      set_checked <= 1'b0;
    end else if (set_take) begin
      if (!sets_since_reset[9]) begin
        sets_since_reset <= sets_since_reset + 10'd1;
      end
      set_checked <= ({1'b0, sets_since_clear} + 11'd1) >= {1'b0, cfg_ref_length};
    end
  end

  // Tracked history word
  // word_valid marks a word written since the last rst_n or acquisition reset. The memory
  // itself keeps its contents through both.
  logic [15:0] word_upper;
  logic [15:0] word_lower;
  logic        word_valid;

  always_ff @(posedge clk) begin
    if (!reset_n || acquisition_reset) begin
      word_valid <= 1'b0;
    end
    if (history_write && history_address == tracked_word) begin
      word_upper <= last_set + 16'd1;
      word_lower <= last_set;
      word_valid <= 1'b1;
    end
  end

  // Read data of each channel group
  // The macro's output holds between reads and passes the write data through on a read
  // during a write, and the wrapper registers it every cycle.
  logic [1:0]  output_known;
  logic [1:0]  output_valid;
  logic [15:0] output_upper [2];
  logic [15:0] output_lower [2];
  logic [1:0]  read_known;
  logic [1:0]  read_valid;
  logic [15:0] read_upper [2];
  logic [15:0] read_lower [2];

  for (genvar group = 0; group < 2; group++) begin : g_group
    always_ff @(posedge clk) begin
      if (history_read_enable[group] && history_write) begin
        output_known[group] <= 1'b1;
        output_valid[group] <= 1'b1;
        output_upper[group] <= last_set + 16'd1;
        output_lower[group] <= last_set;
      end else if (history_read_enable[group]) begin
        output_known[group] <= history_address == tracked_word;
        output_valid[group] <= word_valid;
        output_upper[group] <= word_upper;
        output_lower[group] <= word_lower;
      end
      read_known[group] <= output_known[group];
      read_valid[group] <= output_valid[group];
      read_upper[group] <= output_upper[group];
      read_lower[group] <= output_lower[group];
    end
  end

  // Lane sample select
  logic        lane_upper;
  logic        lane_odd;
  logic        lane_pair;
  logic        picked_known;
  logic        picked_valid;
  logic [15:0] picked_set;

  always_ff @(posedge clk) begin
    if (lanes_enable) begin
      lane_upper <= upper_channel;
      lane_odd <= odd_sample;
      lane_pair <= pair_select;
    end
  end

  always_comb begin
    picked_known = lane_pair || read_known[lane_upper];
    picked_valid = lane_pair || read_valid[lane_upper];
    if (lane_pair)
      picked_set = last_set;
    else if (lane_odd)
      picked_set = read_upper[lane_upper];
    else
      picked_set = read_lower[lane_upper];
  end

  // Expected set of each tap
  // Tap m of set n is set n - L + 1 + m in every round. The lane picks its sample four cycles
  // after the tap is issued.
  logic [15:0] issue_expected;
  logic [3:0]  checked_delay;
  logic [15:0] expected_delay [4];

  assign issue_expected = last_set - 16'(set_length) + 16'd1 + 16'(u_sequencer.tap_q);

  always_ff @(posedge clk) begin
    if (!reset_n || acquisition_reset) begin
      checked_delay <= 4'd0;
    end else begin
      checked_delay <= {checked_delay[2:0], u_sequencer.issuing_q && set_checked};
    end
    expected_delay[0] <= issue_expected;
    expected_delay[1] <= expected_delay[0];
    expected_delay[2] <= expected_delay[1];
    expected_delay[3] <= expected_delay[2];
  end

  // Set schedule, as proved in sequencer_contract
  logic [11:0] length;
  logic [11:0] cycle;
  logic [1:0]  rounds_ended;
  logic        in_flight;

  assign length = 12'(u_sequencer.length_minus_one_q) + 12'd1;
  assign cycle = u_sequencer.set_cycle_q;
  assign rounds_ended = 2'(cycle > 12'd32 + length) + 2'(cycle > 12'd32 + 2 * length)
                      + 2'(cycle > 12'd32 + 3 * length);
  assign in_flight = u_sequencer.issuing_q || u_sequencer.last_tap_delay_q != '0;

  // Distance in takes from the last set to the one that last wrote the tracked word
  logic [8:0] distance;

  assign distance = u_sequencer.set_position_q - {tracked_word, 1'b1} - 9'd1;

  always_comb begin
    // set_valid is a register reset by rst_n, so no set is taken in the first cycle after it.
    // The changed copy depends on this, because history_address_q rests at 0 in that cycle
    // while the write position may be odd. The configuration clamps L to 4 to 512.
    if (!started)
      assume (!reset_n);
    if (!reset_n || reset_before)
      assume (!set_valid);
    assume (cfg_ref_length >= 10'd4 && cfg_ref_length <= 10'd512);

    if (reset_n) begin
      // schedule
      `include "set_schedule.svh"

      // sets counted since each reset
      assert (u_sequencer.sets_since_clear_q == sets_since_clear);
      assert (sets_since_clear <= sets_since_reset && sets_since_reset <= 10'd512);
      assert (!u_sequencer.set_active_q || set_checked);
      if (set_checked)
        assert (sets_since_reset >= set_length);

      // positions of the set in progress
      if (u_sequencer.busy_q) begin
        assert (set_length >= 10'd4 && set_length <= 10'd512);
        assert (u_sequencer.length_minus_one_q == 9'(set_length - 10'd1));
        assert (u_sequencer.start_position_q == u_sequencer.set_position_q - 9'd1 - u_sequencer.length_minus_one_q);
        assert (u_sequencer.newest_even_q == u_sequencer.set_position_q[0]);
      end
      if (u_sequencer.busy_q && (u_sequencer.issuing_q || cycle <= 12'd21))
        assert (u_sequencer.tap_position_q == u_sequencer.start_position_q + u_sequencer.tap_q);
      if (!u_sequencer.busy_q && !reset_before)
        assert (u_sequencer.history_address_q == u_sequencer.set_position_q[8:1]);

      // tracked word
      assert (word_valid == (sets_since_reset > 10'(distance)));
      if (word_valid)
        assert (word_upper == last_set - 16'(distance) && word_lower == word_upper - 16'd1);

      // every sample a lane picks for an active set
      if (checked_delay[3]) begin
        assert (lanes_enable);
        if (picked_known)
          assert (picked_valid && picked_set == expected_delay[3]);
      end
    end
  end

endmodule
