// ============================================================================
// idle_tacna_cie.sv
// Top level with its functional inputs held idle
// ============================================================================

`timescale 1ns / 1ps

// No sample or register request arrives, and the readout is always ready.
module idle_tacna_cie (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [8:0]  scan_in,
  output logic        rd_valid,
  output logic        rd_last,
  output logic [63:0] rd_data,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic [8:0]  scan_out
);

  tacna_cie u_top (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .corr_valid   (1'b0),
    .corr_epoch   (1'b0),
    .corr_i       ('0),
    .corr_q       ('0),
    .corr_channel ('0),
    .corr_tap     ('0),
    .rd_valid     (rd_valid),
    .rd_last      (rd_last),
    .rd_data      (rd_data),
    .rd_ready     (1'b1),
    .clk_reg      (clk_reg),
    .rst_reg_n    (rst_reg_n),
    .reg_req      (1'b0),
    .reg_write    (1'b0),
    .reg_addr     ('0),
    .reg_wdata    ('0),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

endmodule
