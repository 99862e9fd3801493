// What the sequencer promises the units it drives, proved over the configuration registers,
// the sequencer and the interpolator with every other input free: a report step never starts
// while one runs, and a detector update never follows a clear, another update or a change of
// round in the cycle before. Every solver step is a clk cycle here, and the held up-chirp
// arrivals, the only registers behind a clock gate, are cut to free values by the script.
module sequencer_contract (
  input logic        clk,
  input logic        reset_n,
  input logic        test_enable,
  input logic        set_valid,
  input logic        acquisition_reset,
  input logic        sync_pulse,
  input logic        register_write_valid,
  input logic [7:0]  register_address,
  input logic [15:0] register_data,
  input logic [63:0] coefficient_word,
  input logic [15:0] best_valid,
  input logic [18:0] best_peak,
  input logic [18:0] best_left,
  input logic [18:0] best_right,
  input logic [15:0] best_time,
  input logic [18:0] best_floor,
  input logic        arrival_accept
);

  logic        cfg_enable;
  logic        cfg_irq_enable;
  logic [9:0]  cfg_ref_length;
  logic [15:0] cfg_window;
  logic [15:0] cfg_threshold;
  logic [11:0] cfg_nominal;
  logic [7:0]  cfg_tolerance;
  logic [3:0]  cfg_mag_shift;
  logic        cfg_clear;
  logic        detector_clear;
  logic        magnitude_valid;
  logic [1:0]  magnitude_round;
  logic        report_start;
  logic        report_busy;

  tympanum_config u_config (
    .clk(clk), .reset_n(reset_n), .register_write_valid(register_write_valid),
    .register_address(register_address), .register_data(register_data), .cfg_enable(cfg_enable),
    .cfg_irq_enable(cfg_irq_enable), .cfg_ref_length(cfg_ref_length), .cfg_window(cfg_window),
    .cfg_threshold(cfg_threshold), .cfg_nominal(cfg_nominal), .cfg_tolerance(cfg_tolerance),
    .cfg_mag_shift(cfg_mag_shift), .cfg_clear(cfg_clear)
  );

  tympanum_sequencer u_sequencer (
    .clk(clk), .reset_n(reset_n), .set_valid(set_valid), .set_take(),
    .acquisition_reset(acquisition_reset), .cfg_clear(cfg_clear), .sync_pulse(sync_pulse),
    .cfg_ref_length(cfg_ref_length), .cfg_mag_shift(cfg_mag_shift), .cfg_window(cfg_window),
    .history_write(), .history_read_enable(), .history_address(), .coefficient_read_enable(),
    .coefficient_address(), .coefficient_word(coefficient_word), .lanes_enable(),
    .upper_channel(), .odd_sample(), .pair_select(), .coefficient_real_digits(),
    .coefficient_imaginary_digits(), .first_tap(), .last_tap(), .magnitude_shift(),
    .detector_clear(detector_clear), .magnitude_valid(magnitude_valid),
    .magnitude_round(magnitude_round), .previous_timestamp(), .report_start(report_start),
    .report_busy(report_busy), .status_correlator_cycles(), .status_sets_taken(),
    .status_active(), .status_next_timestamp()
  );

  tympanum_interpolator u_interpolator (
    .clk(clk), .reset_n(reset_n), .test_enable(test_enable), .report_start(report_start),
    .acquisition_reset(acquisition_reset), .detector_clear(detector_clear),
    .cfg_nominal(cfg_nominal), .cfg_tolerance(cfg_tolerance), .report_busy(report_busy),
    .best_valid(best_valid), .best_peak(best_peak), .best_left(best_left),
    .best_right(best_right), .best_time(best_time), .best_floor(best_floor),
    .detector_select(), .best_release(), .arrival_valid(), .arrival_report(),
    .arrival_accept(arrival_accept)
  );

  // Start from reset
  logic started = 1'b0;
  logic clear_before = 1'b0;
  logic update_before = 1'b0;
  logic [1:0] round_before = 2'd0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    clear_before <= detector_clear;
    update_before <= magnitude_valid;
    round_before <= magnitude_round;
  end

  // Set schedule: round r issues its taps from cycle 22 + rL, and its last tap reaches the
  // detectors 11 cycles after it is issued, so the set ends at cycle 4L + 32.
  logic [11:0] length;
  logic [11:0] cycle;
  logic [1:0]  rounds_ended;
  logic        in_flight;

  assign length = 12'(u_sequencer.length_minus_one_q) + 12'd1;
  assign cycle = u_sequencer.set_cycle_q;
  assign rounds_ended = 2'(cycle > 12'd32 + length) + 2'(cycle > 12'd32 + 2 * length)
                      + 2'(cycle > 12'd32 + 3 * length);
  assign in_flight = u_sequencer.issuing_q || u_sequencer.last_tap_delay_q != '0;

  always_comb begin
    if (!started)
      assume (!reset_n);

    // configuration
    assert (cfg_ref_length >= 10'd4 && cfg_ref_length <= 10'd512);
    assert (!u_sequencer.set_active_q || u_sequencer.sets_since_clear_q >= 10'd4);

    // sequencer
    `include "set_schedule.svh"

    // handshake with the interpolator
    assert (!u_sequencer.busy_q || (!report_busy && !u_sequencer.report_start_q && !u_sequencer.report_wait_q));
    assert (!u_sequencer.report_start_q || (!report_busy && !u_sequencer.report_wait_q));
    assert (!u_sequencer.report_wait_q || u_interpolator.state_q == 4'd1);

    // the contracts
    assert (!report_start || !report_busy);
    if (started && magnitude_valid)
      assert (!clear_before && !update_before && round_before == magnitude_round);
  end

endmodule
