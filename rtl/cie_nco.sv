// ============================================================================
// cie_nco.sv
// Channel phase NCOs and hypothesis phase
// ============================================================================

module cie_nco
  import cie_pkg::*;
(
  input  logic                  clk,
  input  logic                  scan_en,

  // parameter writes from the port registers
  input  logic                  cfg_valid,
  input  logic [3:0]            cfg_addr,
  input  logic [31:0]           cfg_data,

  input  logic                  start,
  input  logic                  step,

  // hypothesis issued at edge s, phase index after edge s+1
  input  logic                  issue_valid,
  input  logic [LOCAL_BITS-1:0] issue_channel,
  input  logic [1:0]            issue_hypothesis,
  output logic [9:0]            phase_index
);

  // ==========================================================================
  // Parameter registers
  // ==========================================================================

  // start frequencies, rates, then the bin spacing
  localparam int         PARAMETERS   = 2 * CHANNELS + 1;
  localparam logic [3:0] RATE_BASE    = 4'd8;
  localparam logic [3:0] SPACING_ADDR = 4'd15;

  function automatic logic [3:0] parameter_address(input int index);
    if (index < CHANNELS)
      return 4'(index);
    else if (index < 2 * CHANNELS)
      return RATE_BASE + 4'(index - CHANNELS);
    else
      return SPACING_ADDR;
  endfunction

  logic [31:0] parameter_value [PARAMETERS];
  logic [31:0] start_frequency [CHANNELS];
  logic [31:0] rate            [CHANNELS];
  logic [31:0] spacing;

  for (genvar index = 0; index < PARAMETERS; index++) begin : g_parameter
    logic        write_clk;
    logic [31:0] value;

    cie_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (cfg_valid && cfg_addr == parameter_address(index)),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
      value <= cfg_data;
    end

    assign parameter_value[index] = value;
  end

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    assign start_frequency[channel] = parameter_value[channel];
    assign rate[channel]            = parameter_value[CHANNELS + channel];
  end

  assign spacing = parameter_value[2 * CHANNELS];

  // ==========================================================================
  // Epoch step
  // ==========================================================================

  // Three times the offset is kept beside the offset itself, so the
  // hypothesis phase needs a single add.
  logic [31:0] phase     [CHANNELS];
  logic [31:0] frequency [CHANNELS];
  logic [32:0] offset;
  logic [32:0] offset_triple;
  logic        state_clk;

  cie_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (start | step),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (start) begin
      phase         <= '{default: '0};
      frequency     <= start_frequency;
      offset        <= '0;
      offset_triple <= '0;
    end else begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        phase[channel]     <= phase[channel] + frequency[channel];
        frequency[channel] <= frequency[channel] + rate[channel];
      end
      offset        <= offset + 33'(spacing);
      offset_triple <= offset_triple + 33'(spacing) + {spacing, 1'b0};
    end
  end

  // ==========================================================================
  // Hypothesis phase
  // ==========================================================================

  // (2h - 3) x A for h = 0 to 3 is -3A, -A, A, 3A. The negative terms are
  // inverted here and take their +1 as the carry-in.
  logic [32:0] offset_term;
  logic [32:0] theta;

  always_comb begin
    case (issue_hypothesis)
      2'd0:    offset_term = ~offset_triple;
      2'd1:    offset_term = ~offset;
      2'd2:    offset_term = offset;
      default: offset_term = offset_triple;
    endcase
  end

  assign theta = {phase[issue_channel], 1'b0} + offset_term + 33'(!issue_hypothesis[1]);

  logic index_clk;

  cie_clock_gate u_index_gate (
    .clk         (clk),
    .enable      (issue_valid),
    .test_enable (scan_en),
    .gated_clk   (index_clk)
  );

  always_ff @(posedge index_clk) begin
    phase_index <= 10'(theta >> 23);
  end

endmodule
