// Asynchronous FIFO from the write clock into the read clock. The write side
// takes the input port's pins directly, so an entry and the write pointer are
// written on the edge that samples the byte, and the byte crosses without any
// later write clock edge. The write pointer crosses in Gray code through
// synchronizer cells, and the read side pops one entry in every cycle in which
// the FIFO is not empty. There is no full flag: the writer delivers at most one
// entry per write clock period, and the read side drains several times faster,
// so the FIFO never fills.
module tympanum_async_fifo #(
  parameter int WIDTH = 9,
  parameter int DEPTH = 16
) (
  input  logic             write_clock,
  input  logic             write_reset_n,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  input  logic             read_clock,
  input  logic             read_reset_n,
  input  logic             scan_en,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data
);

  localparam int ADDRESS_WIDTH = $clog2(DEPTH);

  logic [ADDRESS_WIDTH-1:0] write_address_q;
  logic [ADDRESS_WIDTH-1:0] write_address_next;
  logic [ADDRESS_WIDTH-1:0] write_gray_q;
  logic [ADDRESS_WIDTH-1:0] write_gray_sync;
  logic [ADDRESS_WIDTH-1:0] read_address_q;
  logic [ADDRESS_WIDTH-1:0] read_gray;
  logic                     not_empty;
  logic [WIDTH-1:0]         memory [DEPTH];

  // Write pointer
  assign write_address_next = write_address_q + 1'b1;

  always_ff @(posedge write_clock or negedge write_reset_n) begin
    if (!write_reset_n) begin
      write_address_q <= '0;
      write_gray_q <= '0;
    end else if (write_valid) begin
      write_address_q <= write_address_next;
      write_gray_q <= write_address_next ^ (write_address_next >> 1);
    end
  end

  // Storage
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_clock;
    logic [WIDTH-1:0] entry_q;

    tympanum_clock_gate u_clock_gate (
      .clk        (write_clock),
      .enable     (write_valid && write_address_q == ADDRESS_WIDTH'(entry)),
      .test_enable(scan_en),
      .gated_clock(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_q <= write_data;
    end

    assign memory[entry] = entry_q;
  end

  // Pointer crossing
  for (genvar bit_index = 0; bit_index < ADDRESS_WIDTH; bit_index++) begin : g_sync
    tympanum_sync_cell u_sync (
      .clk     (read_clock),
      .reset_n (read_reset_n),
      .data_in (write_gray_q[bit_index]),
      .data_out(write_gray_sync[bit_index])
    );
  end

  // Read side
  assign read_gray = read_address_q ^ (read_address_q >> 1);
  assign not_empty = write_gray_sync != read_gray;

  always_ff @(posedge read_clock or negedge read_reset_n) begin
    if (!read_reset_n) begin
      read_address_q <= '0;
      read_valid <= 1'b0;
    end else begin
      read_valid <= not_empty;
      if (not_empty) begin
        read_address_q <= read_address_q + 1'b1;
      end
    end
  end

  // The entry is read only after its pointer has crossed, so it is stable.
  always_ff @(posedge read_clock) begin
    read_data <= memory[read_address_q];
  end

endmodule
