// ============================================================================
// cie_partition.sv
// One integration partition of four channels
// ============================================================================

module cie_partition
  import cie_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   rst_core_n,

  // sample stream
  input  logic                   in_valid,
  input  logic                   in_marker,
  input  logic                   in_last,
  input  logic                   in_bit,
  input  logic [LOCAL_BITS-1:0]  in_channel,
  input  logic [TAP_BITS-1:0]    in_tap,
  input  logic [SAMPLE_BITS-1:0] in_i,
  input  logic [SAMPLE_BITS-1:0] in_q,

  // parameters and commands
  input  logic                   cfg_valid,
  input  logic [3:0]             cfg_addr,
  input  logic [31:0]            cfg_data,
  input  logic                   cmd_clear,
  input  logic                   cmd_start,

  // drain and status
  input  logic                   drain_credit,
  output logic                   busy,
  output logic                   ev_drop,
  output logic                   ev_saturate,
  output logic                   ev_missed,
  output logic                   ev_epoch_done,
  output logic                   drain_valid,
  output logic [2*SUM_BITS-1:0]  drain_data,

  // test
  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [1:0]             scan_in,
  output logic [1:0]             scan_out
);

  localparam int CELL_BITS    = $clog2(CELLS);
  localparam int TRACK_STAGES = 3;

  // cell = (channel x taps + tap) x 4 + hypothesis
  function automatic logic [CELL_BITS-1:0] cell_of(
    input logic [LOCAL_BITS-1:0] channel,
    input logic [TAP_BITS-1:0]   tap,
    input logic [1:0]            hypothesis
  );
    return CELL_BITS'((int'(channel) * TAPS + int'(tap)) * HYPOTHESES + int'(hypothesis));
  endfunction

  // ==========================================================================
  // Reset and scan
  // ==========================================================================

  // Scan mode holds the reset inactive so that shifting never clears a chain.
  logic       rst_n;
  logic [1:0] unused_scan_in;

  assign rst_n = rst_core_n | scan_mode;

  // chains are stitched in the layout flow
  assign scan_out = '0;
  assign unused_scan_in = scan_in;

  // ==========================================================================
  // Command and parameter port registers
  // ==========================================================================

  logic        parameter_write;
  logic [3:0]  parameter_address;
  logic [31:0] parameter_data;
  logic        clear_request;
  logic        start_request;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      parameter_write <= 1'b0;
      clear_request   <= 1'b0;
      start_request   <= 1'b0;
    end else begin
      parameter_write <= cfg_valid;
      clear_request   <= cmd_clear;
      start_request   <= cmd_start;
    end
  end

  logic parameter_clk;

  cie_clock_gate u_parameter_gate (
    .clk         (clk_core),
    .enable      (cfg_valid),
    .test_enable (scan_en),
    .gated_clk   (parameter_clk)
  );

  always_ff @(posedge parameter_clk) begin
    parameter_address <= cfg_addr;
    parameter_data    <= cfg_data;
  end

  // ==========================================================================
  // Queue and hypothesis issue
  // ==========================================================================

  logic                   step;
  logic                   issue_valid;
  logic [1:0]             issue_hypothesis;
  logic [LOCAL_BITS-1:0]  issue_channel;
  logic [TAP_BITS-1:0]    issue_tap;
  logic [SAMPLE_BITS-1:0] issue_i;
  logic [SAMPLE_BITS-1:0] issue_q;
  logic                   issue_bit;
  logic                   issue_last;
  logic                   slot_busy_next;

  cie_slot u_slot (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .in_valid         (in_valid),
    .in_marker        (in_marker),
    .in_last          (in_last),
    .in_bit           (in_bit),
    .in_channel       (in_channel),
    .in_tap           (in_tap),
    .in_i             (in_i),
    .in_q             (in_q),
    .start            (start_request),
    .step             (step),
    .issue_valid      (issue_valid),
    .issue_hypothesis (issue_hypothesis),
    .issue_channel    (issue_channel),
    .issue_tap        (issue_tap),
    .issue_i          (issue_i),
    .issue_q          (issue_q),
    .issue_bit        (issue_bit),
    .issue_last       (issue_last),
    .busy_next        (slot_busy_next),
    .ev_drop          (ev_drop),
    .ev_missed        (ev_missed)
  );

  // ==========================================================================
  // Phase, sine and cosine, derotation
  // ==========================================================================

  logic                   track_valid [TRACK_STAGES];
  logic                   track_done  [TRACK_STAGES];
  logic [CELL_BITS-1:0]   track_cell  [TRACK_STAGES];
  logic [SAMPLE_BITS-1:0] track_i     [TRACK_STAGES];
  logic [SAMPLE_BITS-1:0] track_q     [TRACK_STAGES];
  logic                   track_bit   [TRACK_STAGES];

  logic [9:0]                phase_index;
  logic [SAMPLE_BITS-1:0]    sine;
  logic [SAMPLE_BITS-1:0]    cosine;
  logic [INCREMENT_BITS-1:0] increment_i;
  logic [INCREMENT_BITS-1:0] increment_q;

  cie_nco u_nco (
    .clk              (clk_core),
    .scan_en          (scan_en),
    .cfg_valid        (parameter_write),
    .cfg_addr         (parameter_address),
    .cfg_data         (parameter_data),
    .start            (start_request),
    .step             (step),
    .issue_valid      (issue_valid),
    .issue_channel    (issue_channel),
    .issue_hypothesis (issue_hypothesis),
    .phase_index      (phase_index)
  );

  cie_sincos u_sincos (
    .clk         (clk_core),
    .scan_en     (scan_en),
    .index_valid (track_valid[0]),
    .table_valid (track_valid[1]),
    .phase_index (phase_index),
    .sine        (sine),
    .cosine      (cosine)
  );

  // ==========================================================================
  // Sample and cell beside the phase pipeline
  // ==========================================================================

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      track_valid <= '{default: 1'b0};
      track_done  <= '{default: 1'b0};
    end else begin
      track_valid[0] <= issue_valid;
      track_done[0]  <= issue_last && issue_hypothesis == 2'd3;
      for (int stage = 1; stage < TRACK_STAGES; stage++) begin
        track_valid[stage] <= track_valid[stage-1];
        track_done[stage]  <= track_done[stage-1];
      end
    end
  end

  // The sample and cell registers load in every cycle. A gate for each
  // stage would write the arrays from three clocks, and RTL readers then
  // take them for a memory with one write port for each clock.
  always_ff @(posedge clk_core) begin
    track_cell[0] <= cell_of(issue_channel, issue_tap, issue_hypothesis);
    track_i[0]    <= issue_i;
    track_q[0]    <= issue_q;
    track_bit[0]  <= issue_bit;
    for (int stage = 1; stage < TRACK_STAGES; stage++) begin
      track_cell[stage] <= track_cell[stage-1];
      track_i[stage]    <= track_i[stage-1];
      track_q[stage]    <= track_q[stage-1];
      track_bit[stage]  <= track_bit[stage-1];
    end
  end

  cie_rotator u_rotator (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .sample_valid (track_valid[TRACK_STAGES-1]),
    .sine         (sine),
    .cosine       (cosine),
    .sample_i     (track_i[TRACK_STAGES-1]),
    .sample_q     (track_q[TRACK_STAGES-1]),
    .sample_bit   (track_bit[TRACK_STAGES-1]),
    .increment_i  (increment_i),
    .increment_q  (increment_q)
  );

  // ==========================================================================
  // Accumulator and drain
  // ==========================================================================

  logic                 drain_read;
  logic [CELL_BITS-1:0] drain_cell;
  logic                 drain_word_valid;
  logic [SUM_BITS-1:0]  drain_word_i;
  logic [SUM_BITS-1:0]  drain_word_q;
  logic                 accumulator_busy_next;

  // ev_epoch_done rises in the cycle after the write edge of hypothesis 3
  cie_accumulator u_accumulator (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .update_valid     (track_valid[TRACK_STAGES-1]),
    .update_cell      (track_cell[TRACK_STAGES-1]),
    .update_done      (track_done[TRACK_STAGES-1]),
    .increment_i      (increment_i),
    .increment_q      (increment_q),
    .drain_read       (drain_read),
    .drain_cell       (drain_cell),
    .drain_word_valid (drain_word_valid),
    .drain_word_i     (drain_word_i),
    .drain_word_q     (drain_word_q),
    .clear_start      (clear_request),
    .busy_next        (accumulator_busy_next),
    .ev_saturate      (ev_saturate),
    .ev_epoch_done    (ev_epoch_done)
  );

  cie_drain u_drain (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .drain_credit     (drain_credit),
    .start            (start_request),
    .drain_read       (drain_read),
    .drain_cell       (drain_cell),
    .drain_word_valid (drain_word_valid),
    .drain_word_i     (drain_word_i),
    .drain_word_q     (drain_word_q),
    .drain_valid      (drain_valid),
    .drain_data       (drain_data)
  );

  // ==========================================================================
  // Busy
  // ==========================================================================

  // Every term is the state after the coming edge, so busy is high in exactly
  // the cycles in which a sample, clear or drain read is held anywhere.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= slot_busy_next
           || issue_valid
           || track_valid[0]
           || track_valid[1]
           || accumulator_busy_next
           || drain_credit
           || cmd_clear;
    end
  end

endmodule
