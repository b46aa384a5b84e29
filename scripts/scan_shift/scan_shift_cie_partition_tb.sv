// ============================================================================
// scan_shift_cie_partition_tb.sv
// Partition scan chains in shift mode
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_cie_partition_tb;

  localparam real SHIFT_HALF_NS = 20.0;

  logic       clk_core = 1'b0;
  logic [1:0] scan_in;
  logic [1:0] scan_out;

  always #(SHIFT_HALF_NS) clk_core = ~clk_core;

  // The reset stays asserted, so the shift also shows that scan_mode holds
  // every flop's reset inactive.
  idle_cie_partition dut (
    .clk_core      (clk_core),
    .rst_core_n    (1'b0),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .busy          (),
    .ev_drop       (),
    .ev_saturate   (),
    .ev_missed     (),
    .ev_epoch_done (),
    .drain_valid   (),
    .drain_data    (),
    .scan_out      (scan_out)
  );

  scan_shift_driver u_driver (
    .clk      (clk_core),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
