// ============================================================================
// cie_ingress.sv
// Correlator input, acceptance and partition distribution
// ============================================================================

module cie_ingress
  import cie_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  // correlator input
  input  logic                                   corr_valid,
  input  logic                                   corr_epoch,
  input  logic [SAMPLE_BITS-1:0]                 corr_i,
  input  logic [SAMPLE_BITS-1:0]                 corr_q,
  input  logic [CHANNEL_BITS-1:0]                corr_channel,
  input  logic [TAP_BITS-1:0]                    corr_tap,

  // sequencer
  input  logic                                   armed,
  input  logic                                   running,
  input  logic                                   load_enter,
  input  logic [15:0]                            epochs,
  input  logic [10:0]                            samples_per_epoch,
  output logic                                   run_start,
  output logic                                   integration_end,
  output logic                                   in_flight,

  // navigation bit
  output logic [CHANNEL_BITS-1:0]                lookup_channel,
  output logic                                   epoch_step,
  input  logic [PARTITIONS-1:0]                  lookup_bit,

  // events
  output logic                                   epoch_short,
  output logic                                   drop,

  // distribution registers
  output logic [PARTITIONS-1:0]                  dist_valid,
  output logic [PARTITIONS-1:0]                  dist_marker,
  output logic [PARTITIONS-1:0]                  dist_last,
  output logic [PARTITIONS-1:0]                  dist_bit,
  output logic [PARTITIONS-1:0][LOCAL_BITS-1:0]  dist_channel,
  output logic [PARTITIONS-1:0][TAP_BITS-1:0]    dist_tap,
  output logic [PARTITIONS-1:0][SAMPLE_BITS-1:0] dist_i,
  output logic [PARTITIONS-1:0][SAMPLE_BITS-1:0] dist_q
);

  localparam int TOTAL_CHANNELS = PARTITIONS * CHANNELS;
  localparam int PARTITION_BITS = 2;

  // ==========================================================================
  // Input register
  // ==========================================================================

  logic                    input_valid;
  logic                    input_epoch;
  logic [SAMPLE_BITS-1:0]  input_i;
  logic [SAMPLE_BITS-1:0]  input_q;
  logic [CHANNEL_BITS-1:0] input_channel;
  logic [TAP_BITS-1:0]     input_tap;
  logic                    input_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_epoch <= 1'b0;
    end else begin
      input_valid <= corr_valid;
      input_epoch <= corr_valid & corr_epoch;
    end
  end

  cie_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (corr_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_i       <= corr_i;
    input_q       <= corr_q;
    input_channel <= corr_channel;
    input_tap     <= corr_tap;
  end

  // ==========================================================================
  // Integration copies
  // ==========================================================================

  // N and SPE are taken at LOAD, with the compares that acceptance needs
  // worked out ahead, so that no adder sits between the input register and
  // the distribution registers.
  logic [10:0] spe_copy;
  logic [10:0] spe_less_one;
  logic        spe_limited;
  logic        spe_single;
  logic [15:0] first_left;
  logic        single_epoch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spe_copy     <= '0;
      spe_less_one <= '0;
      spe_limited  <= 1'b0;
      spe_single   <= 1'b0;
      first_left   <= '0;
      single_epoch <= 1'b0;
    end else if (load_enter) begin
      spe_copy     <= samples_per_epoch;
      spe_less_one <= samples_per_epoch - 1'b1;
      spe_limited  <= samples_per_epoch != '0;
      spe_single   <= samples_per_epoch == 11'd1;
      first_left   <= epochs - 1'b1;
      single_epoch <= epochs == 16'd1;
    end
  end

  // ==========================================================================
  // Acceptance
  // ==========================================================================

  logic [10:0] sample_count;
  logic [15:0] epochs_left;
  logic        last_epoch;
  logic        next_last;
  logic        in_range;
  logic        sample;
  logic        epoch_full;
  logic        open_first;
  logic        open_next;
  logic        end_strobe;
  logic        extend;
  logic        opening;
  logic        accept;
  logic        closing;
  logic        closing_in_last;

  assign last_epoch = epochs_left == 16'd0;
  assign next_last  = epochs_left == 16'd1;
  assign in_range   = 32'(input_channel) < TOTAL_CHANNELS && 32'(input_tap) < TAPS;
  assign sample     = input_valid & in_range;
  assign epoch_full = spe_limited && sample_count == spe_copy;

  assign open_first = armed & sample & input_epoch;
  assign open_next  = running & sample & input_epoch & ~last_epoch;
  assign end_strobe = running & sample & input_epoch & last_epoch;
  assign extend     = running & sample & ~input_epoch & ~epoch_full;
  assign opening    = open_first | open_next;
  assign accept     = opening | extend;

  // the closing sample brings the epoch's count to SPE
  assign closing         = accept & spe_limited & (opening ? spe_single : sample_count == spe_less_one);
  assign closing_in_last = open_first ? single_epoch : open_next ? next_last : last_epoch;

  assign run_start       = open_first;
  assign integration_end = end_strobe | (closing & closing_in_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= '0;
      epochs_left  <= '0;
    end else if (load_enter) begin
      sample_count <= '0;
      epochs_left  <= '0;
    end else if (accept) begin
      sample_count <= opening ? 11'd1 : sample_count + 1'b1;
      if (open_first)
        epochs_left <= first_left;
      else if (open_next)
        epochs_left <= epochs_left - 1'b1;
    end
  end

  // ==========================================================================
  // Events
  // ==========================================================================

  // An epoch that ends before SPE samples is short. The count can never pass
  // SPE, so a full epoch is the only one that is not short.
  // Only samples refused in RUN count as input drops, since every sample
  // outside an integration is refused by design.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_short <= 1'b0;
      drop        <= 1'b0;
    end else begin
      epoch_short <= (open_next | end_strobe) & spe_limited & ~epoch_full;
      drop        <= input_valid & ~accept & running;
    end
  end

  // ==========================================================================
  // Navigation bit lookup
  // ==========================================================================

  assign lookup_channel = input_channel;
  assign epoch_step     = open_next;

  // ==========================================================================
  // Distribution registers
  // ==========================================================================

  logic [PARTITION_BITS-1:0] target;
  logic [LOCAL_BITS-1:0]     local_channel;
  logic [PARTITIONS-1:0]     selected;

  assign target        = input_channel[PARTITION_BITS-1:0];
  assign local_channel = LOCAL_BITS'(input_channel >> PARTITION_BITS);

  always_comb begin
    for (int partition = 0; partition < PARTITIONS; partition++)
      selected[partition] = accept && target == PARTITION_BITS'(partition);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dist_valid  <= '0;
      dist_marker <= '0;
      dist_last   <= '0;
    end else begin
      dist_valid  <= selected;
      dist_marker <= {PARTITIONS{open_next}};
      dist_last   <= selected & {PARTITIONS{closing}};
    end
  end

  for (genvar partition = 0; partition < PARTITIONS; partition++) begin : g_dist
    logic dist_clk;

    cie_clock_gate u_dist_gate (
      .clk         (clk),
      .enable      (selected[partition]),
      .test_enable (scan_en),
      .gated_clk   (dist_clk)
    );

    always_ff @(posedge dist_clk or negedge rst_n) begin
      if (!rst_n) begin
        dist_bit[partition]     <= 1'b0;
        dist_channel[partition] <= '0;
        dist_tap[partition]     <= '0;
        dist_i[partition]       <= '0;
        dist_q[partition]       <= '0;
      end else begin
        dist_bit[partition]     <= lookup_bit[partition];
        dist_channel[partition] <= local_channel;
        dist_tap[partition]     <= input_tap;
        dist_i[partition]       <= input_i;
        dist_q[partition]       <= input_q;
      end
    end
  end

  assign in_flight = |dist_valid;

endmodule
