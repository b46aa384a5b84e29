// ============================================================================
// cie_rotator.sv
// Complex derotation, rounding and navigation bit strip
// ============================================================================

module cie_rotator
  import cie_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // sample and phase after edge s+3, increments after edge s+5
  input  logic                      sample_valid,
  input  logic [SAMPLE_BITS-1:0]    sine,
  input  logic [SAMPLE_BITS-1:0]    cosine,
  input  logic [SAMPLE_BITS-1:0]    sample_i,
  input  logic [SAMPLE_BITS-1:0]    sample_q,
  input  logic                      sample_bit,
  output logic [INCREMENT_BITS-1:0] increment_i,
  output logic [INCREMENT_BITS-1:0] increment_q
);

  // Sine and cosine stay within +-2047, so every product fits 23 bits.
  localparam int PRODUCT_BITS = 2 * SAMPLE_BITS - 1;
  localparam int SUM_WIDTH    = INCREMENT_BITS + 7;

  // ==========================================================================
  // Products
  // ==========================================================================

  logic signed [PRODUCT_BITS-1:0] i_cos;
  logic signed [PRODUCT_BITS-1:0] q_sin;
  logic signed [PRODUCT_BITS-1:0] q_cos;
  logic signed [PRODUCT_BITS-1:0] i_sin;
  logic                           strip;
  logic                           product_valid;
  logic                           product_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      product_valid <= 1'b0;
    else
      product_valid <= sample_valid;
  end

  cie_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (sample_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    i_cos <= PRODUCT_BITS'($signed(sample_i) * $signed(cosine));
    q_sin <= PRODUCT_BITS'($signed(sample_q) * $signed(sine));
    q_cos <= PRODUCT_BITS'($signed(sample_q) * $signed(cosine));
    i_sin <= PRODUCT_BITS'($signed(sample_i) * $signed(sine));
    strip <= sample_bit;
  end

  // ==========================================================================
  // Sum, rounding and bit strip
  // ==========================================================================

  // Rounding and negation share one add: -floor((X + 64) / 128) equals
  // floor((~X + 64) / 128), and ~(a + b) = ~a + ~b + 1. The carry-in of
  // each sum therefore holds 64 plus the bit that completes the negation.
  logic [SUM_WIDTH-1:0] negate;
  logic [SUM_WIDTH-1:0] sum_x;
  logic [SUM_WIDTH-1:0] sum_y;

  assign negate = {SUM_WIDTH{strip}};

  assign sum_x = (SUM_WIDTH'(i_cos) ^ negate)
               + (SUM_WIDTH'(q_sin) ^ negate)
               + SUM_WIDTH'(64 + strip);

  assign sum_y = (SUM_WIDTH'(q_cos) ^ negate)
               + (SUM_WIDTH'(i_sin) ^ ~negate)
               + SUM_WIDTH'(64 + !strip);

  logic increment_clk;

  cie_clock_gate u_increment_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (increment_clk)
  );

  always_ff @(posedge increment_clk) begin
    increment_i <= INCREMENT_BITS'(sum_x >> 7);
    increment_q <= INCREMENT_BITS'(sum_y >> 7);
  end

endmodule
