// Report formatter. It writes arrival reports from the report step and status
// reports on request into the report memory, two words per report, and
// commits each report whole by advancing the write pointer after its second
// word. Reads from the output port take the memory first, so a write waits
// for them. A status report gives every field as it stands in the cycle its
// first word is written. An arrival report is dropped unwritten when the
// report step withdraws arrival_valid before the report is committed.
module tympanum_formatter (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        acquisition_reset,
  input  logic        status_request,
  input  logic        report_busy,
  input  logic        arrival_valid,
  input  logic [95:0] arrival_report,
  output logic        arrival_accept,
  input  logic [15:0] status_correlator_cycles,
  input  logic [15:0] status_sets_taken,
  input  logic [15:0] count_dropped,
  input  logic [15:0] count_truncated,
  input  logic [15:0] count_malformed,
  input  logic        cfg_enable,
  input  logic        status_active,
  input  logic        set_valid,
  input  logic [15:0] status_next_timestamp,
  input  logic [5:0]  read_pointer,
  output logic [5:0]  write_pointer,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic        ram_read,
  output logic        ram_write,
  output logic [5:0]  ram_address,
  output logic [63:0] ram_write_data
);

  typedef enum logic [1:0] {
    IDLE,
    WRITE_FIRST,
    WRITE_SECOND
  } state_t;

  state_t      state_q;
  logic        status_kind_q;
  logic        status_pending_q;
  logic [15:0] reports_dropped_q;
  logic        full;
  logic        arrival_start;
  logic        status_start;
  logic        drop;
  logic        writing;
  logic        abandon;
  logic [7:0]  truncated_low_q;
  logic [15:0] malformed_q;
  logic [2:0]  flags_q;
  logic [15:0] next_timestamp_q;
  logic [63:0] status_first;
  logic [63:0] status_second;

  assign full = (write_pointer[5] != read_pointer[5]) && (write_pointer[4:0] == read_pointer[4:0]);
  assign arrival_start = (state_q == IDLE) && arrival_valid && !acquisition_reset;
  assign status_start = (state_q == IDLE) && !arrival_valid && status_pending_q && !report_busy;
  assign drop = (arrival_start || status_start) && full;
  assign writing = (state_q != IDLE) && !read_enable;

  // An arrival report not yet committed belongs to the report step. A detector
  // clear or the acquisition reset ends the step, which withdraws arrival_valid,
  // and the report is dropped. A status report carries on.
  assign abandon = (state_q != IDLE) && !status_kind_q && (acquisition_reset || !arrival_valid);

  assign arrival_accept = (arrival_start && full)
                        || (state_q == WRITE_SECOND && writing && !status_kind_q && !abandon);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state_q       <= IDLE;
      status_kind_q <= 1'b0;
      write_pointer <= '0;
    end else if (abandon) begin
      state_q <= IDLE;
    end else begin
      case (state_q)
        IDLE: begin
          if ((arrival_start || status_start) && !full) begin
            status_kind_q <= status_start;
            state_q       <= WRITE_FIRST;
          end
        end

        WRITE_FIRST: begin
          if (writing) begin
            state_q <= WRITE_SECOND;
          end
        end

        default: begin
          if (writing) begin
            write_pointer <= write_pointer + 6'd1;
            state_q       <= IDLE;
          end
        end
      endcase
    end
  end

  // Status request, at most one waiting
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      status_pending_q <= 1'b0;
    end else if (status_start) begin
      status_pending_q <= 1'b0;
    end else if (status_request) begin
      status_pending_q <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      reports_dropped_q <= '0;
    end else if (drop) begin
      reports_dropped_q <= reports_dropped_q + 16'd1;
    end
  end

  // Second word's fields, taken as the first word is written
  // reports_dropped_q needs no copy, because it changes only in IDLE.
  always_ff @(posedge clk) begin
    if (status_kind_q && state_q == WRITE_FIRST && writing) begin
      truncated_low_q  <= count_truncated[7:0];
      malformed_q      <= count_malformed;
      flags_q          <= {set_valid, status_active, cfg_enable};
      next_timestamp_q <= status_next_timestamp;
    end
  end

  // Memory port
  assign status_first = {
    8'hc0,
    status_correlator_cycles,
    status_sets_taken,
    count_dropped,
    count_truncated[15:8]
  };
  assign status_second = {
    truncated_low_q,
    malformed_q,
    reports_dropped_q,
    5'b0,
    flags_q,
    next_timestamp_q
  };

  assign ram_read = read_enable;
  assign ram_write = writing;
  assign ram_address = read_enable ? read_address : {write_pointer[4:0], state_q == WRITE_SECOND};

  always_comb begin
    case ({status_kind_q, state_q == WRITE_SECOND})
      2'b00:   ram_write_data = arrival_report[95:32];
      2'b01:   ram_write_data = {arrival_report[31:0], 32'b0};
      2'b10:   ram_write_data = status_first;
      default: ram_write_data = status_second;
    endcase
  end

endmodule
