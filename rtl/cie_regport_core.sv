// ============================================================================
// cie_regport_core.sv
// Register port, clk_core side
// ============================================================================

module cie_regport_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // crossing from the clk_reg side
  input  logic        request_level,
  output logic        ack_level,
  output logic [31:0] held_read_data,

  // access to the register map
  output logic        access_request,
  input  logic        access_done,
  input  logic [31:0] access_read_data
);

  logic request_seen;
  logic finish;
  logic read_clk;

  cie_sync u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (request_level),
    .data_out (request_seen)
  );

  // ==========================================================================
  // Access and acknowledge level
  // ==========================================================================

  assign access_request = request_seen & ~ack_level;
  assign finish         = access_request & access_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_level <= 1'b0;
    end else if (finish) begin
      ack_level <= 1'b1;
    end else if (!request_seen) begin
      ack_level <= 1'b0;
    end
  end

  // Held read data has no reset and is loaded only while the acknowledge
  // level is low, so rst_n never changes a word the clk_reg side may take.
  cie_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (finish),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    held_read_data <= access_read_data;
  end

  ack_after_access : assert property (@(posedge clk) disable iff (!rst_n)
    $rose(ack_level) |-> $past(request_seen));

endmodule
