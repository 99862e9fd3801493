// Interpolation and scale unit, which runs the report step after a window
// closes. For channels 0 to 7 it reads the up-chirp and down-chirp detectors,
// places each peak by a parabolic fit, and hands their arrival reports to the
// formatter in time order, with a scale seed on the down-chirp report against
// the channel's latest up-chirp arrival. Both divisions go through one
// iterative divider. A detector clear or the acquisition reset ends the step
// at once, and the report it offers is withdrawn.
module tympanum_interpolator (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_enable,
  input  logic        report_start,
  input  logic        acquisition_reset,
  input  logic        detector_clear,
  input  logic [11:0] cfg_nominal,
  input  logic [7:0]  cfg_tolerance,
  output logic        report_busy,
  input  logic [15:0] best_valid,
  input  logic [18:0] best_peak,
  input  logic [18:0] best_left,
  input  logic [18:0] best_right,
  input  logic [15:0] best_time,
  input  logic [18:0] best_floor,
  output logic [3:0]  detector_select,
  output logic        best_release,
  output logic        arrival_valid,
  output logic [95:0] arrival_report,
  input  logic        arrival_accept
);

  typedef enum logic [3:0] {
    IDLE,
    FETCH,
    EVALUATE,
    DIVIDE,
    CHOOSE,
    SEED_DELTA,
    SEED_DEVIATION,
    SEED_CHECK,
    SEED_DIVIDE,
    EMIT_FETCH,
    EMIT,
    RELEASE
  } state_t;

  state_t      state_q;
  logic [2:0]  channel_q;
  logic        reference_q;
  logic [11:0] nominal_q;
  logic [7:0]  tolerance_q;
  logic        pending_up_q;
  logic        pending_down_q;
  logic [23:0] arrival_up_q;
  logic [23:0] arrival_down_q;
  logic        negative_q;
  logic [23:0] deviation_q;
  logic        seed_valid_q;
  logic [15:0] seed_q;
  logic [23:0] held_arrival_q [8];
  logic [7:0]  held_valid_q;
  logic        held_load;
  logic        step_end;

  logic        selected_valid;
  logic [19:0] side_difference;
  logic        side_negative;
  logic [19:0] spread;
  logic [20:0] curvature;
  logic [8:0]  fraction;
  logic [23:0] arrival;
  logic [23:0] order_difference;
  logic        down_first;
  logic [19:0] nominal_spacing;
  logic [24:0] deviation_above;
  logic [24:0] deviation_below;
  logic        within_tolerance;
  logic        seed_allowed;
  logic        saturate;
  logic        divider_start;
  logic [20:0] divider_numerator;
  logic [20:0] divider_divisor;
  logic [4:0]  divider_steps;
  logic        divider_done;
  logic [15:0] quotient;

  assign detector_select = {reference_q, channel_q};
  assign selected_valid = best_valid[detector_select];
  assign step_end = acquisition_reset || detector_clear;
  assign report_busy = (state_q != IDLE);
  assign arrival_valid = (state_q == EMIT) && !step_end;
  assign best_release = (state_q == RELEASE);

  // Parabola through A, P and B
  assign side_difference = {1'b0, best_left} - {1'b0, best_right};
  assign side_negative = side_difference[19];
  assign spread = side_negative ? -side_difference : side_difference;
  assign curvature = {1'b0, best_peak, 1'b0} - {2'b0, best_left} - {2'b0, best_right};

  // Arrival time
  assign fraction = negative_q ? {1'b0, quotient[7:0]} : -{1'b0, quotient[7:0]};
  assign arrival = {best_time, 8'b0} + {{15{fraction[8]}}, fraction};
  assign order_difference = arrival_down_q - arrival_up_q;
  assign down_first = order_difference[23];

  // Seed deviation and limits
  assign nominal_spacing = {nominal_q, 8'b0};
  assign deviation_above = {deviation_q[23], deviation_q} - {5'b0, nominal_spacing};
  assign deviation_below = {5'b0, nominal_spacing} - {deviation_q[23], deviation_q};
  assign within_tolerance = (deviation_q <= {8'b0, tolerance_q, 8'b0});
  assign seed_allowed = held_valid_q[channel_q] && (nominal_q != 12'd0) && within_tolerance;
  assign saturate = (deviation_q >= {5'b0, nominal_q, 7'b0});

  // Divider operands
  always_comb begin
    if (state_q == SEED_CHECK) begin
      divider_start     = seed_allowed && !saturate;
      divider_numerator = {deviation_q[19:0], 1'b0};
      divider_divisor   = {1'b0, nominal_spacing};
      divider_steps     = 5'd16;
    end else begin
      divider_start     = (state_q == EVALUATE) && selected_valid;
      divider_numerator = {1'b0, spread};
      divider_divisor   = curvature;
      divider_steps     = 5'd8;
    end
  end

  tympanum_divider u_divider (
    .clk      (clk),
    .reset_n  (reset_n),
    .start    (divider_start),
    .numerator(divider_numerator),
    .divisor  (divider_divisor),
    .steps    (divider_steps),
    .done     (divider_done),
    .quotient (quotient)
  );

  // Report step
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state_q        <= IDLE;
      channel_q      <= '0;
      reference_q    <= 1'b0;
      nominal_q      <= '0;
      tolerance_q    <= '0;
      pending_up_q   <= 1'b0;
      pending_down_q <= 1'b0;
      arrival_up_q   <= '0;
      arrival_down_q <= '0;
      negative_q     <= 1'b0;
      deviation_q    <= '0;
      seed_valid_q   <= 1'b0;
      seed_q         <= '0;
    end else if (step_end) begin
      state_q <= IDLE;
    end else begin
      case (state_q)
        IDLE: begin
          if (report_start) begin
            channel_q   <= '0;
            reference_q <= 1'b0;
            nominal_q   <= cfg_nominal;
            tolerance_q <= cfg_tolerance;
            state_q     <= FETCH;
          end
        end

        FETCH: begin
          state_q <= EVALUATE;
        end

        EVALUATE: begin
          if (reference_q) begin
            pending_down_q <= selected_valid;
          end else begin
            pending_up_q <= selected_valid;
          end
          negative_q <= side_negative;
          if (selected_valid) begin
            state_q <= DIVIDE;
          end else if (!reference_q) begin
            reference_q <= 1'b1;
            state_q     <= FETCH;
          end else begin
            state_q <= CHOOSE;
          end
        end

        DIVIDE: begin
          if (divider_done) begin
            if (reference_q) begin
              arrival_down_q <= arrival;
              state_q        <= CHOOSE;
            end else begin
              arrival_up_q <= arrival;
              reference_q  <= 1'b1;
              state_q      <= FETCH;
            end
          end
        end

        CHOOSE: begin
          if (pending_down_q && (!pending_up_q || down_first)) begin
            reference_q <= 1'b1;
            state_q     <= SEED_DELTA;
          end else if (pending_up_q) begin
            reference_q  <= 1'b0;
            seed_valid_q <= 1'b0;
            seed_q       <= '0;
            state_q      <= EMIT_FETCH;
          end else if (channel_q == 3'd7) begin
            state_q <= RELEASE;
          end else begin
            channel_q   <= channel_q + 3'd1;
            reference_q <= 1'b0;
            state_q     <= FETCH;
          end
        end

        SEED_DELTA: begin
          deviation_q <= arrival_down_q - held_arrival_q[channel_q];
          state_q <= SEED_DEVIATION;
        end

        SEED_DEVIATION: begin
          negative_q  <= deviation_above[24];
          deviation_q <= deviation_above[24] ? deviation_below[23:0] : deviation_above[23:0];
          state_q     <= SEED_CHECK;
        end

        SEED_CHECK: begin
          seed_valid_q <= seed_allowed;
          if (!seed_allowed) begin
            seed_q  <= '0;
            state_q <= EMIT_FETCH;
          end else if (saturate) begin
            seed_q  <= negative_q ? 16'sh8001 : 16'sh7fff;
            state_q <= EMIT_FETCH;
          end else begin
            state_q <= SEED_DIVIDE;
          end
        end

        SEED_DIVIDE: begin
          if (divider_done) begin
            seed_q  <= negative_q ? -quotient : quotient;
            state_q <= EMIT_FETCH;
          end
        end

        EMIT_FETCH: begin
          state_q <= EMIT;
        end

        EMIT: begin
          if (arrival_accept) begin
            if (reference_q) begin
              pending_down_q <= 1'b0;
            end else begin
              pending_up_q <= 1'b0;
            end
            state_q <= CHOOSE;
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // Held up-chirp arrivals
  assign held_load = arrival_valid && arrival_accept && !reference_q;

  for (genvar channel = 0; channel < 8; channel++) begin : g_held
    logic held_clock;

    tympanum_clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (held_load && (channel_q == channel)),
      .test_enable(test_enable),
      .gated_clock(held_clock)
    );

    always_ff @(posedge held_clock or negedge reset_n) begin
      if (!reset_n) begin
        held_arrival_q[channel] <= '0;
      end else begin
        held_arrival_q[channel] <= arrival_up_q;
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      held_valid_q <= '0;
    end else if (step_end) begin
      held_valid_q <= '0;
    end else if (held_load) begin
      held_valid_q[channel_q] <= 1'b1;
    end
  end

  assign arrival_report = {
    2'b10,
    1'b0,
    seed_valid_q,
    reference_q,
    channel_q,
    reference_q ? arrival_down_q : arrival_up_q,
    5'b0,
    best_peak,
    5'b0,
    best_floor,
    seed_q
  };

endmodule
