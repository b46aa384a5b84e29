// ============================================================================
// cie_reset_sync.sv
// Reset synchronizer with scan bypass
// ============================================================================

module cie_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic stage_rst_n;
  logic first_stage;
  logic second_stage;

  // In scan mode the pin cannot clear the stages, so they shift like any
  // other scan flip-flop and the output is held inactive.
  assign stage_rst_n = rst_n | scan_mode;

  always_ff @(posedge clk or negedge stage_rst_n) begin
    if (!stage_rst_n) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= 1'b1;
      second_stage <= first_stage;
    end
  end

  assign rst_sync_n = second_stage | scan_mode;

endmodule
