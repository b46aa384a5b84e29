// ============================================================================
// xcheck_tacna_cie_tb.sv
// Top-level outputs after reset from an unknown start
// ============================================================================

`timescale 1ns / 1ps

module xcheck_tacna_cie_tb;

  // ==========================================================================
  // Timing
  // ==========================================================================

  localparam real CORE_HALF_NS   = 3.845;
  localparam real REG_HALF_NS    = 12.5;
  localparam real REG_PHASE_NS   = 3.7;
  localparam real RESET_START_NS = 20.0;
  localparam real REG_RESET_NS   = 50.0;
  localparam real CORE_RESET_NS  = 75.0;

  localparam int CYCLES = 1000;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        clk_core   = 1'b0;
  logic        clk_reg    = 1'b0;
  logic        rst_core_n = 1'bx;
  logic        rst_reg_n  = 1'bx;
  logic        armed      = 1'b0;
  logic        rd_valid;
  logic        rd_last;
  logic [63:0] rd_data;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [8:0]  scan_out;

  always #(CORE_HALF_NS) clk_core = ~clk_core;

  initial begin
    #(REG_PHASE_NS);
    forever #(REG_HALF_NS) clk_reg = ~clk_reg;
  end

  idle_tacna_cie dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_reg    (clk_reg),
    .rst_reg_n  (rst_reg_n),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    ('0),
    .rd_valid   (rd_valid),
    .rd_last    (rd_last),
    .rd_data    (rd_data),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Probes
  // ==========================================================================

  xcheck_probe #(.NAME("rd_valid"))              u_rd_valid  (clk_core, armed, 1'b1, rd_valid);
  xcheck_probe #(.NAME("rd_last"))               u_rd_last   (clk_core, armed, 1'b1, rd_last);
  xcheck_probe #(.NAME("scan_out"), .WIDTH(9))   u_scan_out  (clk_core, armed, 1'b1, scan_out);
  xcheck_probe #(.NAME("reg_ack"))               u_reg_ack   (clk_reg,  armed, 1'b1, reg_ack);
  xcheck_probe #(.NAME("rd_data"), .WIDTH(64))   u_rd_data   (clk_core, armed, rd_valid, rd_data);
  xcheck_probe #(.NAME("reg_rdata"), .WIDTH(32)) u_reg_rdata (clk_reg,  armed, reg_ack, reg_rdata);

  // The clear after reset keeps partition 0 busy, which shows that the run
  // reached the partitions.
  int busy_cycles;

  always @(negedge clk_core) begin
    if (armed && dut.u_top.u_partition_0.busy === 1'b1) begin
      busy_cycles++;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // The design's assertions have no reset term, so they are held off until
  // both resets have acted.
  initial begin
    $assertoff;
    #(RESET_START_NS);
    rst_core_n = 1'b0;
    rst_reg_n  = 1'b0;
    #(REG_RESET_NS);
    rst_reg_n  = 1'b1;
    #(CORE_RESET_NS - REG_RESET_NS);
    rst_core_n = 1'b1;
    armed = 1'b1;
    $asserton;

    repeat (CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    $display("XCHECK partition 0 busy in %0d cycles after reset", busy_cycles);
    xcheck_pkg::report("tacna_cie", CYCLES);
    $finish;
  end

endmodule
