// Input port into the receiver FIFO
module tympanum_rx_capture (
  input  logic [7:0] rx_data,
  input  logic       rx_valid,
  input  logic       rx_sop,
  output logic [7:0] byte_data,
  output logic       byte_valid,
  output logic       byte_sop
);

  // The pins go to the FIFO unregistered. Its entry and write pointer take a
  // byte on the rx_clk edge that samples it, so the last byte before rx_clk
  // stops still reaches clk without another edge.
  assign byte_data = rx_data;
  assign byte_valid = rx_valid;
  assign byte_sop = rx_sop;

endmodule
