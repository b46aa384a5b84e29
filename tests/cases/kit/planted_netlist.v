// ============================================================================
// planted_netlist.v
// Netlist with a placeholder accumulator strip
// ============================================================================

module planted_strip (
  input  wire        clk,
  input  wire [8:0]  address,
  output wire [31:0] data
);

  @MACRO@ u_macro (
    .A_CLK   (clk),
    .A_MEN   (1'b1),
    .A_REN   (1'b1),
    .A_ADDR  (address),
    .A_DOUT  (data)
  );

endmodule
