// ============================================================================
// core_reset_tb.sv
// Release edge of the core reset, seen at the ports
// ============================================================================

`timescale 1ns/1ps

module core_reset_tb;

  import cie_pkg::*;

  localparam real REG_PERIOD_NS  = 25.0;
  localparam real RESET_LOW_NS   = 75.0;
  localparam int  PHASE_STEPS    = 32;
  localparam int  ROUNDS         = 2;
  localparam int  ACK_LIMIT      = 16;
  localparam real SLOT_NS        = 800.0;
  localparam logic [15:0] SPE_ADDRESS     = 16'h0003;
  localparam logic [15:0] DOPPLER_ADDRESS = 16'h0100 + 16'(4 * (PARTITIONS * CHANNELS - 1));

  // ==========================================================================
  // Design
  // ==========================================================================

  logic                    clk_core = 1'b0;
  logic                    rst_core_n = 1'b1;
  logic                    corr_valid = 1'b0;
  logic                    corr_epoch = 1'b0;
  logic [SAMPLE_BITS-1:0]  corr_i = '0;
  logic [SAMPLE_BITS-1:0]  corr_q = '0;
  logic [CHANNEL_BITS-1:0] corr_channel = '0;
  logic [TAP_BITS-1:0]     corr_tap = '0;
  logic                    rd_valid;
  logic                    rd_last;
  logic [63:0]             rd_data;
  logic                    rd_ready = 1'b1;
  logic                    clk_reg = 1'b0;
  logic                    rst_reg_n = 1'b1;
  logic                    reg_req = 1'b0;
  logic                    reg_write = 1'b0;
  logic [15:0]             reg_addr = '0;
  logic [31:0]             reg_wdata = '0;
  logic                    reg_ack;
  logic [31:0]             reg_rdata;
  logic [8:0]              scan_out;

  tacna_cie dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .corr_valid   (corr_valid),
    .corr_epoch   (corr_epoch),
    .corr_i       (corr_i),
    .corr_q       (corr_q),
    .corr_channel (corr_channel),
    .corr_tap     (corr_tap),
    .rd_valid     (rd_valid),
    .rd_last      (rd_last),
    .rd_data      (rd_data),
    .rd_ready     (rd_ready),
    .clk_reg      (clk_reg),
    .rst_reg_n    (rst_reg_n),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (9'b0),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Verdict
  // ==========================================================================

  int errors = 0;
  int early = 0;
  int late = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("MISMATCH at %0.3f ns: %s", $realtime, message);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real core_period_ns = 7.69;
  real core_rise_time = 0.0;
  real reg_rise_time = 0.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 7.69;
    forever begin
      #(core_period_ns / 2.0);
      core_rise_time = $realtime;
      clk_core = 1'b1;
      #(core_period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  // clk_reg rises at 12.5 ns and every 25 ns after
  initial begin
    forever begin
      #(REG_PERIOD_NS / 2.0);
      reg_rise_time = $realtime;
      clk_reg = 1'b1;
      #(REG_PERIOD_NS / 2.0);
      clk_reg = 1'b0;
    end
  end

  // ==========================================================================
  // Host
  // ==========================================================================

  // inputs change 2 ns after the clk_reg edge
  task automatic reg_cycle();
    @(posedge clk_reg);
    #2.0;
  endtask

  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int waited = 0;
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
    do begin
      reg_cycle();
      waited++;
    end while (!reg_ack && waited < 4 * ACK_LIMIT);
    if (!reg_ack)
      fail($sformatf("no reg_ack for address %04h", address));
    read_data = reg_rdata;
    reg_req = 1'b0;
    repeat (4) reg_cycle();
  endtask

  // ==========================================================================
  // Pending access across the release of rst_core_n
  // ==========================================================================

  // The core leaves reset two clk_core edges after rst_core_n rises and acts
  // from the third edge R3 on. A request level that is already high passes
  // the core's two-stage request synchronizer at R3 and R4, so the access is
  // performed at R5. The acknowledge level then passes the clk_reg side's two
  // stages at the next two clk_reg edges, and reg_ack rises at the third.
  bit  ack_watch = 1'b0;
  real ack_seen_time = 0.0;

  always @(posedge clk_reg) begin
    #0.5;
    if (ack_watch && reg_ack === 1'b1) begin
      ack_seen_time = reg_rise_time;
      ack_watch = 1'b0;
      reg_req = 1'b0;
    end
  end

  task automatic pending_access(input int slot, input int step, input logic write, input logic [31:0] data);
    real assert_time;
    real release_time;
    real core_phase;
    real perform_time;
    real expected_ack;
    logic [31:0] read_data;

    if ($realtime > SLOT_NS * (slot + 1))
      fail($sformatf("step %0d: the step before overran its %0.0f ns", step, SLOT_NS));
    else
      #(SLOT_NS * (slot + 1) - $realtime);

    // rst_core_n low for its minimum, in the step's phase of clk_reg, with
    // the release at least 0.1 ns from a clk_core edge
    reg_cycle();
    assert_time = $realtime + REG_PERIOD_NS * step / PHASE_STEPS;
    core_phase = assert_time + RESET_LOW_NS - core_rise_time;
    core_phase = core_phase - core_period_ns * $floor(core_phase / core_period_ns);
    if (core_phase < 0.1 || core_phase > core_period_ns - 0.1)
      assert_time += 0.2;
    release_time = assert_time + RESET_LOW_NS;
    #(assert_time - $realtime);
    rst_core_n = 1'b0;

    // a request raised while the core is in reset
    reg_cycle();
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = write ? DOPPLER_ADDRESS : SPE_ADDRESS;
    reg_wdata = data;
    ack_watch = 1'b1;
    #(release_time - $realtime);
    rst_core_n = 1'b1;

    repeat (5) @(posedge clk_core);
    perform_time = core_rise_time;
    repeat (3) @(posedge clk_reg);
    expected_ack = reg_rise_time;

    repeat (ACK_LIMIT) begin
      if (!ack_watch)
        break;
      @(posedge clk_reg);
      #1.0;
    end
    if (ack_watch) begin
      ack_watch = 1'b0;
      reg_req = 1'b0;
      fail($sformatf("step %0d: no reg_ack for the access pending through the reset", step));
    end else if (ack_seen_time < expected_ack - 0.001 || ack_seen_time > expected_ack + 0.001) begin
      if (ack_seen_time < expected_ack)
        early++;
      else
        late++;
      fail($sformatf("step %0d: reg_ack at %0.3f ns, expected at %0.3f ns (release %0.3f ns, fifth clk_core edge %0.3f ns)",
                     step, ack_seen_time, expected_ack, release_time, perform_time));
    end
    read_data = reg_rdata;
    if (!write && read_data !== 32'(SAMPLES_PER_EPOCH))
      fail($sformatf("step %0d: SPE read %08h after the reset", step, read_data));
    repeat (4) reg_cycle();

    // the write is performed once, after the release
    access(1'b0, DOPPLER_ADDRESS, '0, read_data);
    if (read_data !== (write ? data : 32'h0))
      fail($sformatf("step %0d: DOPPLER read %08h after the pending %s", step, read_data,
                     write ? "write" : "read"));
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // Both resets fall only once the reset synchronizers have released, since
  // in simulation a register behind a clock gate takes its asynchronous
  // reset only at a falling edge of the synchronized reset.
  initial begin
    logic [31:0] read_data;

    repeat (2) reg_cycle();
    rst_core_n = 1'b0;
    rst_reg_n  = 1'b0;
    repeat (4) reg_cycle();
    rst_reg_n = 1'b1;
    repeat (2) reg_cycle();
    rst_core_n = 1'b1;
    repeat (6) reg_cycle();
    access(1'b0, SPE_ADDRESS, '0, read_data);
    if (read_data !== 32'(SAMPLES_PER_EPOCH))
      fail($sformatf("SPE read %08h after the first reset", read_data));

    for (int round = 0; round < ROUNDS; round++)
      for (int step = 0; step < PHASE_STEPS; step++)
        pending_access(round * PHASE_STEPS + step, step, 1'(round), 32'h5A00_0000 | 32'(round * PHASE_STEPS + step));

    $display("core reset release: %0d phases, %0d early and %0d late acknowledges",
             ROUNDS * PHASE_STEPS, early, late);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d mismatches", errors);
      $error("bench failed");
    end
    $finish;
  end

  // watchdog
  initial begin
    #200us;
    $display("BENCH FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
