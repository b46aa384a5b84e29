// ============================================================================
// xcheck_cie_partition_tb.sv
// Partition outputs after reset from an unknown start
// ============================================================================

`timescale 1ns / 1ps

module xcheck_cie_partition_tb;

  // ==========================================================================
  // Timing
  // ==========================================================================

  localparam real CORE_HALF_NS   = 3.845;
  localparam real RESET_START_NS = 20.0;
  localparam real CORE_RESET_NS  = 75.0;
  localparam real CLOCK_TO_Q_NS  = 1.0;
  localparam int  CYCLES         = 1000;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        clk_core   = 1'b0;
  logic        rst_core_n = 1'bx;
  logic        armed      = 1'b0;
  logic        busy;
  logic        ev_drop;
  logic        ev_saturate;
  logic        ev_missed;
  logic        ev_epoch_done;
  logic        drain_valid;
  logic [63:0] drain_data;
  logic [1:0]  scan_out;

  always #(CORE_HALF_NS) clk_core = ~clk_core;

  idle_cie_partition dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       ('0),
    .busy          (busy),
    .ev_drop       (ev_drop),
    .ev_saturate   (ev_saturate),
    .ev_missed     (ev_missed),
    .ev_epoch_done (ev_epoch_done),
    .drain_valid   (drain_valid),
    .drain_data    (drain_data),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Probes
  // ==========================================================================

  xcheck_probe #(.NAME("busy"))                   u_busy          (clk_core, armed, 1'b1, busy);
  xcheck_probe #(.NAME("ev_drop"))                u_ev_drop       (clk_core, armed, 1'b1, ev_drop);
  xcheck_probe #(.NAME("ev_saturate"))            u_ev_saturate   (clk_core, armed, 1'b1, ev_saturate);
  xcheck_probe #(.NAME("ev_missed"))              u_ev_missed     (clk_core, armed, 1'b1, ev_missed);
  xcheck_probe #(.NAME("ev_epoch_done"))          u_ev_epoch_done (clk_core, armed, 1'b1, ev_epoch_done);
  xcheck_probe #(.NAME("drain_valid"))            u_drain_valid   (clk_core, armed, 1'b1, drain_valid);
  xcheck_probe #(.NAME("scan_out"), .WIDTH(2))    u_scan_out      (clk_core, armed, 1'b1, scan_out);
  xcheck_probe #(.NAME("drain_data"), .WIDTH(64)) u_drain_data    (clk_core, armed, drain_valid, drain_data);

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // The reset comes from the top's synchronizer, so its release follows a
  // rising edge. The design's assertions have no reset term and are held off
  // until the reset has acted.
  initial begin
    $assertoff;
    #(RESET_START_NS);
    rst_core_n = 1'b0;
    #(CORE_RESET_NS);
    @(posedge clk_core);
    #(CLOCK_TO_Q_NS);
    rst_core_n = 1'b1;
    armed = 1'b1;
    $asserton;

    repeat (CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    xcheck_pkg::report("cie_partition", CYCLES);
    $finish;
  end

endmodule
