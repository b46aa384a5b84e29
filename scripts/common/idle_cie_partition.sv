// ============================================================================
// idle_cie_partition.sv
// Partition with its functional inputs held idle
// ============================================================================

`timescale 1ns / 1ps

module idle_cie_partition (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [1:0]  scan_in,
  output logic        busy,
  output logic        ev_drop,
  output logic        ev_saturate,
  output logic        ev_missed,
  output logic        ev_epoch_done,
  output logic        drain_valid,
  output logic [63:0] drain_data,
  output logic [1:0]  scan_out
);

  cie_partition u_partition (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .in_valid      (1'b0),
    .in_marker     (1'b0),
    .in_last       (1'b0),
    .in_bit        (1'b0),
    .in_channel    ('0),
    .in_tap        ('0),
    .in_i          ('0),
    .in_q          ('0),
    .cfg_valid     (1'b0),
    .cfg_addr      ('0),
    .cfg_data      ('0),
    .cmd_clear     (1'b0),
    .cmd_start     (1'b0),
    .drain_credit  (1'b0),
    .busy          (busy),
    .ev_drop       (ev_drop),
    .ev_saturate   (ev_saturate),
    .ev_missed     (ev_missed),
    .ev_epoch_done (ev_epoch_done),
    .drain_valid   (drain_valid),
    .drain_data    (drain_data),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

endmodule
