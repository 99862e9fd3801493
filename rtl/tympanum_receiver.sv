// Packet receiver: byte FIFO from the input port into clk, parser, set buffer and configuration
module tympanum_receiver (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         rx_clock,
  input  logic         rx_reset_n,
  input  logic         scan_en,
  input  logic [7:0]   rx_data,
  input  logic         rx_valid,
  input  logic         rx_sop,
  output logic         set_valid,
  output logic [191:0] set_samples,
  input  logic         set_take,
  output logic [191:0] pair_samples,
  output logic         coef_write_valid,
  output logic [7:0]   coef_write_address,
  output logic [63:0]  coef_write_data,
  input  logic         coef_write_ready,
  output logic         cfg_enable,
  output logic         cfg_irq_enable,
  output logic [9:0]   cfg_ref_length,
  output logic [15:0]  cfg_window,
  output logic [15:0]  cfg_threshold,
  output logic [11:0]  cfg_nominal,
  output logic [7:0]   cfg_tolerance,
  output logic [3:0]   cfg_mag_shift,
  output logic         cfg_clear,
  output logic         acquisition_reset,
  output logic         status_request,
  output logic [15:0]  count_dropped,
  output logic [15:0]  count_truncated,
  output logic [15:0]  count_malformed
);

  logic [7:0]  capture_data;
  logic        capture_valid;
  logic        capture_sop;
  logic        byte_valid;
  logic        byte_sop;
  logic [7:0]  byte_data;
  logic        sample_shift;
  logic        set_complete;
  logic        register_write_valid;
  logic [7:0]  register_address;
  logic [15:0] register_data;

  tympanum_rx_capture u_capture (
    .rx_data   (rx_data),
    .rx_valid  (rx_valid),
    .rx_sop    (rx_sop),
    .byte_data (capture_data),
    .byte_valid(capture_valid),
    .byte_sop  (capture_sop)
  );

  tympanum_async_fifo #(
    .WIDTH(9),
    .DEPTH(16)
  ) u_fifo (
    .write_clock  (rx_clock),
    .write_reset_n(rx_reset_n),
    .write_valid  (capture_valid),
    .write_data   ({capture_sop, capture_data}),
    .read_clock   (clk),
    .read_reset_n (reset_n),
    .scan_en      (scan_en),
    .read_valid   (byte_valid),
    .read_data    ({byte_sop, byte_data})
  );

  tympanum_parser u_parser (
    .clk                 (clk),
    .reset_n             (reset_n),
    .scan_en             (scan_en),
    .byte_valid          (byte_valid),
    .byte_sop            (byte_sop),
    .byte_data           (byte_data),
    .cfg_enable          (cfg_enable),
    .sample_shift        (sample_shift),
    .set_complete        (set_complete),
    .register_write_valid(register_write_valid),
    .register_address    (register_address),
    .register_data       (register_data),
    .coef_write_valid    (coef_write_valid),
    .coef_write_address  (coef_write_address),
    .coef_write_data     (coef_write_data),
    .coef_write_ready    (coef_write_ready),
    .status_request      (status_request),
    .acquisition_reset   (acquisition_reset),
    .count_truncated     (count_truncated),
    .count_malformed     (count_malformed)
  );

  tympanum_set_buffer u_set_buffer (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .sample_shift (sample_shift),
    .byte_data    (byte_data),
    .set_complete (set_complete),
    .cfg_enable   (cfg_enable),
    .set_take     (set_take),
    .set_valid    (set_valid),
    .set_samples  (set_samples),
    .pair_samples (pair_samples),
    .count_dropped(count_dropped)
  );

  tympanum_config u_config (
    .clk                 (clk),
    .reset_n             (reset_n),
    .register_write_valid(register_write_valid),
    .register_address    (register_address),
    .register_data       (register_data),
    .cfg_enable          (cfg_enable),
    .cfg_irq_enable      (cfg_irq_enable),
    .cfg_ref_length      (cfg_ref_length),
    .cfg_window          (cfg_window),
    .cfg_threshold       (cfg_threshold),
    .cfg_nominal         (cfg_nominal),
    .cfg_tolerance       (cfg_tolerance),
    .cfg_mag_shift       (cfg_mag_shift),
    .cfg_clear           (cfg_clear)
  );

endmodule
