// ============================================================================
// scan_shift_tacna_cie_tb.sv
// Top-level scan chains in shift mode
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tacna_cie_tb;

  localparam real SHIFT_HALF_NS = 20.0;

  logic       shift_clk = 1'b0;
  logic [8:0] scan_in;
  logic [8:0] scan_out;

  always #(SHIFT_HALF_NS) shift_clk = ~shift_clk;

  // Both clocks take the same 40 ns shift clock. The resets stay asserted,
  // so the shift also shows that scan_mode holds every reset inactive.
  idle_tacna_cie dut (
    .clk_core   (shift_clk),
    .rst_core_n (1'b0),
    .clk_reg    (shift_clk),
    .rst_reg_n  (1'b0),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .scan_in    (scan_in),
    .rd_valid   (),
    .rd_last    (),
    .rd_data    (),
    .reg_ack    (),
    .reg_rdata  (),
    .scan_out   (scan_out)
  );

  scan_shift_driver u_driver (
    .clk      (shift_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
