// ============================================================================
// cie_sincos.sv
// Sine and cosine of the hypothesis phase
// ============================================================================

module cie_sincos
  import cie_pkg::*;
(
  input  logic                   clk,
  input  logic                   scan_en,

  // phase index after edge s+1, sine and cosine after edge s+3
  input  logic                   index_valid,
  input  logic                   table_valid,
  input  logic [9:0]             phase_index,
  output logic [SAMPLE_BITS-1:0] sine,
  output logic [SAMPLE_BITS-1:0] cosine
);

  `include "cie_sincos_table.svh"

  localparam int MAGNITUDE_BITS = SAMPLE_BITS - 1;

  // ==========================================================================
  // Table lookup
  // ==========================================================================

  logic [1:0]                quadrant;
  logic [7:0]                sine_index;
  logic [MAGNITUDE_BITS-1:0] sine_magnitude;
  logic [MAGNITUDE_BITS-1:0] cosine_magnitude;
  logic                      sine_negative;
  logic                      cosine_negative;

  // odd quadrants read the table backwards (entry 255-k)
  assign quadrant   = phase_index[9:8];
  assign sine_index = phase_index[7:0] ^ {8{quadrant[0]}};

  logic magnitude_clk;

  cie_clock_gate u_magnitude_gate (
    .clk         (clk),
    .enable      (index_valid),
    .test_enable (scan_en),
    .gated_clk   (magnitude_clk)
  );

  always_ff @(posedge magnitude_clk) begin
    sine_magnitude   <= quarter_sine(sine_index);
    cosine_magnitude <= quarter_sine(~sine_index);
    sine_negative    <= quadrant[1];
    cosine_negative  <= quadrant[1] ^ quadrant[0];
  end

  // ==========================================================================
  // Sign
  // ==========================================================================

  logic sign_clk;

  cie_clock_gate u_sign_gate (
    .clk         (clk),
    .enable      (table_valid),
    .test_enable (scan_en),
    .gated_clk   (sign_clk)
  );

  always_ff @(posedge sign_clk) begin
    sine   <= sine_negative ? -{1'b0, sine_magnitude} : {1'b0, sine_magnitude};
    cosine <= cosine_negative ? -{1'b0, cosine_magnitude} : {1'b0, cosine_magnitude};
  end

endmodule
