// ============================================================================
// cie_drain.sv
// Drain cell counter and drain output registers
// ============================================================================

// A credit sampled at the partition pin at edge x gives drain_valid high in
// the cycle after edge x+4, a fixed latency of four edges.

module cie_drain
  import cie_pkg::*;
#(
  parameter int CELL_BITS = $clog2(CELLS)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  drain_credit,
  input  logic                  start,

  // reads through the accumulator
  output logic                  drain_read,
  output logic [CELL_BITS-1:0]  drain_cell,
  input  logic                  drain_word_valid,
  input  logic [SUM_BITS-1:0]   drain_word_i,
  input  logic [SUM_BITS-1:0]   drain_word_q,

  output logic                  drain_valid,
  output logic [2*SUM_BITS-1:0] drain_data
);

  // ==========================================================================
  // Credit port register, cell counter and valid
  // ==========================================================================

  logic credit;
  logic cell_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit      <= 1'b0;
      drain_valid <= 1'b0;
    end else begin
      credit      <= drain_credit;
      drain_valid <= drain_word_valid;
    end
  end

  cie_clock_gate u_cell_gate (
    .clk         (clk),
    .enable      (start | credit),
    .test_enable (scan_en),
    .gated_clk   (cell_clk)
  );

  always_ff @(posedge cell_clk or negedge rst_n) begin
    if (!rst_n)
      drain_cell <= '0;
    else
      drain_cell <= start ? '0 : drain_cell + 1'b1;
  end

  assign drain_read = credit;

  // ==========================================================================
  // Output data
  // ==========================================================================

  logic data_clk;

  cie_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (drain_word_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    drain_data <= {drain_word_i, drain_word_q};
  end

endmodule
