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
  localparam int  RUN_PULSES     = 3;
  localparam int  RUN_CYCLES     = 240;
  localparam int  COUNTED_CYCLES = 64;
  localparam int  POLL_LIMIT     = 64;
  localparam int  STRIPS         = 4 * PARTITIONS;
  localparam int  TOTAL_CHANNELS = PARTITIONS * CHANNELS;
  localparam logic [15:0] CONTROL_ADDRESS = 16'h0000;
  localparam logic [15:0] STATUS_ADDRESS  = 16'h0001;
  localparam logic [15:0] SPE_ADDRESS     = 16'h0003;
  localparam logic [15:0] DOPPLER_ADDRESS = 16'h0100 + 16'(4 * (TOTAL_CHANNELS - 1));
  localparam logic [15:0] NAV_ADDRESS     = 16'h1000;
  localparam logic [2:0]  IDLE            = 3'd1;
  localparam logic [2:0]  ARMED           = 3'd3;
  localparam logic [2:0]  RUN             = 3'd4;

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
  // Strip writes around the core reset
  // ==========================================================================

  // Sign-off builds its mutants from a flattened copy of the design, in
  // which only the SRAM macros keep their instance names. The watch is
  // therefore bound into every two-port macro, and the reset that the
  // partitions see is rebuilt here from rst_core_n by the rule of the top's
  // two-stage synchronizer.
  bind RM_IHPSG13_2P_512x32_c2_bm_bist strip_write_watch u_write_watch (
    .clock         (B_CLK),
    .memory_enable (B_MEN),
    .write_enable  (B_WEN)
  );

  int strips_watched = 0;
  int writes_in_reset = 0;
  int writes_after_release = 0;
  int strips_writing = 0;
  int strips_enabled = 0;
  bit count_writes = 1'b0;

  // partitions' reset, and the same one edge later
  logic sync_first = 1'b1;
  logic partition_reset_n = 1'b1;
  logic partition_reset_late_n = 1'b1;
  logic write_quiet;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      sync_first             <= 1'b0;
      partition_reset_n      <= 1'b0;
      partition_reset_late_n <= 1'b0;
    end else begin
      sync_first             <= 1'b1;
      partition_reset_n      <= sync_first;
      partition_reset_late_n <= partition_reset_n;
    end
  end

  // no write at an edge in reset, nor at the first edge after the release
  assign write_quiet = ~partition_reset_n | ~partition_reset_late_n;

  // ==========================================================================
  // Correlator stream
  // ==========================================================================

  // Channels sweep 0 to 19 and the tap moves on after each sweep, so every
  // partition takes a sample every fourth cycle and updates a cell in every
  // cycle. The first sample carries the epoch strobe.
  bit streaming = 1'b0;
  int streamed = 0;

  always @(posedge clk_core) begin
    #1.0;
    corr_valid   = streaming;
    corr_epoch   = streaming && streamed == 0;
    corr_channel = CHANNEL_BITS'(streamed % TOTAL_CHANNELS);
    corr_tap     = TAP_BITS'((streamed / TOTAL_CHANNELS) % TAPS);
    corr_i       = SAMPLE_BITS'(streamed * 37 + 5);
    corr_q       = SAMPLE_BITS'(streamed * 91 + 11);
    if (streaming)
      streamed++;
    else
      streamed = 0;
  end

  // ==========================================================================
  // Core reset in a running integration
  // ==========================================================================

  logic [31:0] status_word;

  task automatic wait_state(input logic [2:0] state, input string name);
    logic [31:0] read_data;
    int polls = 0;
    do begin
      access(1'b0, STATUS_ADDRESS, '0, read_data);
      polls++;
    end while (read_data[2:0] !== state && polls < POLL_LIMIT);
    status_word = read_data;
    if (read_data[2:0] !== state)
      fail($sformatf("STATUS %08h after %0d reads, waiting for %s", read_data, polls, name));
  endtask

  task automatic running_reset(input int pulse);
    logic [31:0] read_data;
    real assert_delay;
    int  writes_before;

    // START once the clear after the last reset has ended. NAV is undefined
    // after a core reset, and with BITPTR at 0 every channel loads words 0
    // and 1, so those two are written first.
    wait_state(IDLE, "IDLE");
    access(1'b1, NAV_ADDRESS, 32'h6C3A_95E1 ^ 32'(pulse), read_data);
    access(1'b1, NAV_ADDRESS + 16'h1, 32'h0F5A_C396 ^ 32'(pulse), read_data);
    access(1'b1, CONTROL_ADDRESS, 32'h1, read_data);
    wait_state(ARMED, "ARMED");

    @(posedge clk_core);
    streaming = 1'b1;
    access(1'b0, STATUS_ADDRESS, '0, read_data);
    if (read_data[2:0] !== RUN)
      fail($sformatf("pulse %0d: STATUS %08h in the stream, not RUN", pulse, read_data));

    // writes counted over the cycles before the reset, which falls after
    // the clk_core fall at a phase that moves with the pulse
    while (streamed < RUN_CYCLES - COUNTED_CYCLES)
      @(posedge clk_core);
    strips_writing = 0;
    strips_enabled = 0;
    count_writes = 1'b1;
    repeat (COUNTED_CYCLES) @(posedge clk_core);
    assert_delay = core_period_ns * (0.55 + 0.4 * pulse / RUN_PULSES);
    #(assert_delay);
    writes_before = writes_in_reset + writes_after_release;
    rst_core_n = 1'b0;
    #1.0;
    count_writes = 1'b0;
    if (strips_writing != strips_watched)
      fail($sformatf("pulse %0d: %0d of %0d strips written in the %0d cycles before the reset",
                     pulse, strips_writing, strips_watched, COUNTED_CYCLES));
    if (strips_enabled == 0)
      fail($sformatf("pulse %0d: no strip write enabled when the reset was asserted", pulse));

    #(RESET_LOW_NS - 1.0);
    rst_core_n = 1'b1;
    repeat (4) @(posedge clk_core);
    streaming = 1'b0;
    $display("running reset %0d: asserted %0.2f ns after a clk_core edge, %0d of %0d strips written before it, %0d enabled at it, %0d writes enabled through its release",
             pulse, assert_delay, strips_writing, strips_watched, strips_enabled,
             writes_in_reset + writes_after_release - writes_before);
  endtask

  // ==========================================================================
  // NAV write cut by the register-port reset
  // ==========================================================================

  // A NAV write raised in LOAD waits for LOAD's 40 reads and reaches the
  // memory at edge S + 41. rst_reg_n is asserted after edge S + 39, so the
  // core still sees the request and performs the write, and the host then
  // changes reg_wdata and reg_addr. Where a clk_reg edge falls between the
  // assertion and S + 41, held write data that load without a transfer
  // reach the memory pins in place of the data the write was raised with.
  localparam int  LOAD_READS       = 2 * TOTAL_CHANNELS;
  localparam real REG_RESET_LOW_NS = 50.0;
  localparam int  CUT_TRIALS       = 6;
  localparam int  SEARCH_LIMIT     = 40;
  localparam real EDGE_MARGIN_NS   = 0.3;
  localparam logic [15:0] CUT_ADDRESS     = NAV_ADDRESS + 16'h40;
  localparam logic [15:0] CHANGED_ADDRESS = NAV_ADDRESS + 16'h41;

  bind RM_IHPSG13_1P_256x32_c2_bm_bist nav_write_watch u_nav_watch (
    .clock         (A_CLK),
    .memory_enable (A_MEN),
    .write_enable  (A_WEN),
    .address       (A_ADDR),
    .write_data    (A_DIN)
  );

  int          navs_watched = 0;
  int          nav_reads = 0;
  real         nav_read_time = 0.0;
  bit          nav_watch = 1'b0;
  int          nav_writes = 0;
  logic [7:0]  nav_expected_address;
  logic [31:0] nav_expected_data;
  int          cut_exercised = 0;

  function automatic void nav_write_seen(input logic [7:0] address, input logic [31:0] data);
    if (nav_watch) begin
      nav_writes++;
      if (address !== nav_expected_address || data !== nav_expected_data)
        fail($sformatf("NAV write of %08h to word %0d, raised with %08h to word %0d",
                       data, address, nav_expected_data, nav_expected_address));
    end
  endfunction

  // Time from the last clk_reg edge before S + 41 to S + 41, for a START
  // whose request level rises at clk_reg edge request_edge. S is the third
  // clk_core edge after it. Returns 0 where a clk_core edge is too close to
  // the request edge to tell which one samples it.
  function automatic real edge_before_write(input real request_edge);
    real first_core;
    real write_edge;
    first_core = core_rise_time + core_period_ns * $ceil((request_edge - core_rise_time) / core_period_ns);
    if (first_core - request_edge < 0.05 || first_core - request_edge > core_period_ns - 0.05)
      return 0.0;
    write_edge = first_core + (2 + LOAD_READS + 1) * core_period_ns;
    return write_edge - (request_edge + REG_PERIOD_NS * $floor((write_edge - request_edge) / REG_PERIOD_NS));
  endfunction

  task automatic cut_nav_write(input int trial);
    logic [31:0] read_data;
    logic [31:0] prior;
    logic [31:0] raised;
    real         lead;
    real         load_edge;
    real         write_edge;
    real         reg_edge;
    real         assert_time;
    bit          exercised;
    int          searched = 0;
    int          waited = 0;

    prior  = 32'hC3E1_0000 | 32'(trial);
    raised = 32'h5E2D_7700 ^ 32'(trial);

    wait_state(IDLE, "IDLE");
    access(1'b1, CUT_ADDRESS, prior, read_data);

    // START raised at a clk_reg edge that puts a later clk_reg edge within
    // the two clk_core cycles before S + 41. At 8.51 ns only about one phase
    // in twelve does, so the bench searches for it.
    repeat (trial) reg_cycle();
    do begin
      reg_cycle();
      lead = edge_before_write(reg_rise_time + REG_PERIOD_NS);
      searched++;
    end while ((lead < EDGE_MARGIN_NS || lead > 2.0 * core_period_ns - EDGE_MARGIN_NS) && searched < SEARCH_LIMIT);

    // START, and the NAV write raised at once after its reg_ack
    nav_reads = 0;
    reg_req   = 1'b1;
    reg_write = 1'b1;
    reg_addr  = CONTROL_ADDRESS;
    reg_wdata = 32'h1;
    do begin
      reg_cycle();
      waited++;
    end while (!reg_ack && waited < ACK_LIMIT);
    if (!reg_ack)
      fail($sformatf("trial %0d: no reg_ack for START", trial));
    reg_addr  = CUT_ADDRESS;
    reg_wdata = raised;
    nav_expected_address = CUT_ADDRESS[7:0];
    nav_expected_data    = raised;
    nav_writes = 0;
    nav_watch  = 1'b1;

    // register-port reset after edge S + 39 and before the next clk_reg edge
    wait (nav_reads >= LOAD_READS - 1);
    load_edge  = nav_read_time;
    write_edge = load_edge + 2.0 * core_period_ns;
    reg_edge   = reg_rise_time;
    while (reg_edge <= $realtime)
      reg_edge += REG_PERIOD_NS;
    exercised = reg_edge < write_edge - EDGE_MARGIN_NS + 0.001;
    if (!exercised)
      assert_time = $realtime + core_period_ns;
    else if (reg_edge - $realtime > 2.0)
      assert_time = reg_edge - 1.0;
    else
      assert_time = ($realtime + reg_edge) / 2.0;
    #(assert_time - $realtime);
    rst_reg_n = 1'b0;
    reg_req   = 1'b0;
    reg_addr  = CHANGED_ADDRESS;
    reg_wdata = ~raised;
    #(REG_RESET_LOW_NS);
    rst_reg_n = 1'b1;
    repeat (4) reg_cycle();
    nav_watch = 1'b0;

    // performed once, with the fields it was raised with
    if (nav_writes != 1)
      fail($sformatf("trial %0d: %0d NAV writes after the cut, 1 expected", trial, nav_writes));
    access(1'b0, CUT_ADDRESS, '0, read_data);
    if (read_data !== raised)
      fail($sformatf("trial %0d: NAV word %0d read %08h after the cut write, raised with %08h (before it %08h)",
                     trial, CUT_ADDRESS[7:0], read_data, raised, prior));
    if (exercised)
      cut_exercised++;
    else
      fail($sformatf("trial %0d: the clk_reg edge after the cut falls %0.2f ns after the NAV write",
                     trial, reg_edge - write_edge));
    $display("cut NAV write %0d: rst_reg_n %0.2f ns after edge S + 39, the next clk_reg edge %0.2f ns before S + 41 (predicted %0.2f ns)",
             trial, assert_time - load_edge, write_edge - reg_edge, lead);

    access(1'b1, CONTROL_ADDRESS, 32'h2, read_data);
  endtask

  // ==========================================================================
  // Request held through the register-port reset
  // ==========================================================================

  // The NAV write is cut as in cut_nav_write, but the host keeps reg_req at
  // 1 through the reset with the fields of a SPACING write. The clk_reg side
  // may load those fields only after the release. A load at a clk_reg edge
  // of the reset before S + 41 would turn the waiting NAV write into a
  // SPACING write in LOAD, which is refused and sets STATUS bit 12.
  localparam int  HELD_TRIALS      = 8;
  localparam int  LATE_CUTS        = 2;
  localparam real HELD_LOW_SPAN_NS = 40.0;
  localparam logic [31:0] ARMED_CLEAN     = 32'h0000_0003;
  localparam logic [15:0] SPACING_ADDRESS = 16'h0004;
  localparam logic [15:0] HELD_ADDRESS    = NAV_ADDRESS + 16'h60;

  int held_exercised = 0;

  task automatic held_request(input int trial);
    logic [31:0] read_data;
    logic [31:0] prior;
    logic [31:0] raised;
    logic [31:0] spacing_before;
    logic [31:0] spacing_after;
    real         reset_low;
    real         lead;
    real         load_edge;
    real         write_edge;
    real         reg_edge;
    real         reset_edge;
    real         assert_time;
    bit          exercised;
    int          searched = 0;
    int          waited = 0;

    prior          = 32'h93C5_0000 | 32'(trial);
    raised         = 32'h2B71_E400 ^ 32'(trial);
    spacing_before = 32'h0001_2F00 + 32'(trial);
    spacing_after  = 32'h7F30_0C55 ^ (32'(trial) << 8);
    reset_low      = REG_RESET_LOW_NS + HELD_LOW_SPAN_NS * trial / (HELD_TRIALS - 1);

    wait_state(IDLE, "IDLE");
    access(1'b1, HELD_ADDRESS, prior, read_data);
    access(1'b1, SPACING_ADDRESS, spacing_before, read_data);

    // START phase as for the cut NAV write
    repeat (trial + 1) reg_cycle();
    do begin
      reg_cycle();
      lead = edge_before_write(reg_rise_time + REG_PERIOD_NS);
      searched++;
    end while ((lead < EDGE_MARGIN_NS || lead > 2.0 * core_period_ns - EDGE_MARGIN_NS) && searched < SEARCH_LIMIT);

    // START, then the NAV write
    nav_reads = 0;
    reg_req   = 1'b1;
    reg_write = 1'b1;
    reg_addr  = CONTROL_ADDRESS;
    reg_wdata = 32'h1;
    do begin
      reg_cycle();
      waited++;
    end while (!reg_ack && waited < ACK_LIMIT);
    if (!reg_ack)
      fail($sformatf("held request trial %0d: no reg_ack for START", trial));
    reg_addr  = HELD_ADDRESS;
    reg_wdata = raised;
    nav_expected_address = HELD_ADDRESS[7:0];
    nav_expected_data    = raised;
    nav_writes = 0;
    nav_watch  = 1'b1;

    // The cut moves over the gap between S + 39 and the next clk_reg edge,
    // and in the last trials over the gap from that edge to S + 41, where
    // the reset has no clk_reg edge before the write. The reset lasts 50 to
    // 90 ns, and reg_req stays at 1 throughout.
    wait (nav_reads >= LOAD_READS - 1);
    load_edge  = nav_read_time;
    write_edge = load_edge + 2.0 * core_period_ns;
    reg_edge   = reg_rise_time;
    while (reg_edge <= $realtime)
      reg_edge += REG_PERIOD_NS;
    if (trial < HELD_TRIALS - LATE_CUTS)
      assert_time = load_edge + 0.1 + (reg_edge - load_edge - 0.3) * (trial + 0.5) / (HELD_TRIALS - LATE_CUTS);
    else
      assert_time = reg_edge + 0.1 + (write_edge - reg_edge - 0.4) * (trial - HELD_TRIALS + LATE_CUTS + 0.5) / LATE_CUTS;
    if (assert_time > load_edge + core_period_ns - 0.1 && assert_time < load_edge + core_period_ns + 0.1)
      assert_time = load_edge + core_period_ns + 0.1;
    reset_edge = reg_edge;
    while (reset_edge <= assert_time)
      reset_edge += REG_PERIOD_NS;
    exercised = reset_edge < write_edge - EDGE_MARGIN_NS + 0.001;
    #(assert_time - $realtime);
    rst_reg_n = 1'b0;
    reg_addr  = SPACING_ADDRESS;
    reg_wdata = spacing_after;
    #(reset_low);
    rst_reg_n = 1'b1;

    // the SPACING write completes as usual after the release
    waited = 0;
    do begin
      reg_cycle();
      waited++;
    end while (!reg_ack && waited < ACK_LIMIT);
    if (!reg_ack)
      fail($sformatf("held request trial %0d: no reg_ack for the SPACING write held through the reset", trial));
    reg_req = 1'b0;
    repeat (4) reg_cycle();
    nav_watch = 1'b0;

    // no flag, NAV old or new, SPACING new
    wait_state(ARMED, "ARMED");
    if (status_word !== ARMED_CLEAN)
      fail($sformatf("held request trial %0d: STATUS %08h in ARMED, %08h expected", trial, status_word, ARMED_CLEAN));
    if (nav_writes > 1)
      fail($sformatf("held request trial %0d: %0d NAV writes after the cut, at most 1 expected", trial, nav_writes));
    access(1'b0, HELD_ADDRESS, '0, read_data);
    if (read_data !== (nav_writes == 0 ? prior : raised))
      fail($sformatf("held request trial %0d: NAV word %0d read %08h after %0d writes at the pins (before the cut %08h, raised with %08h)",
                     trial, HELD_ADDRESS[7:0], read_data, nav_writes, prior, raised));
    access(1'b0, SPACING_ADDRESS, '0, read_data);
    if (read_data !== spacing_after)
      fail($sformatf("held request trial %0d: SPACING read %08h, written %08h after the reset (before it %08h)",
                     trial, read_data, spacing_after, spacing_before));
    if (exercised)
      held_exercised++;
    $display("held request %0d: rst_reg_n %0.2f ns after edge S + 39 for %0.1f ns, its first clk_reg edge %0.2f ns %s S + 41, %0d NAV write, STATUS %08h",
             trial, assert_time - load_edge, reset_low, exercised ? write_edge - reset_edge : reset_edge - write_edge,
             exercised ? "before" : "after", nav_writes, status_word);

    access(1'b1, CONTROL_ADDRESS, 32'h2, read_data);
  endtask

  // ==========================================================================
  // ABORT at the edge that leaves CLEAR
  // ==========================================================================

  // The port is asynchronous, so the ABORT is timed backwards. Its request
  // level rises at a chosen clk_reg edge and the core takes it at the third
  // clk_core edge after that, and rst_core_n is released so that this edge
  // is R519, R520 or R521.
  localparam int  ABORT_TRIALS       = 3;
  localparam int  CLEAR_EXIT_EDGE    = 520;
  localparam real ABORT_RESET_LOW_NS = 80.0;
  localparam real RELEASE_LEAD       = 0.3;
  localparam int  PLAN_LIMIT         = 400;
  localparam int  LOAD_ASSERT_LIMIT  = 37;
  localparam int  NAV_WORDS          = 256;
  localparam int  DRAIN_WORDS        = PARTITIONS * CELLS;
  localparam int  DRAIN_START_LIMIT  = 100;
  localparam logic [15:0] EPOCHS_ADDRESS = 16'h0002;
  localparam logic [15:0] DRIFT_ADDRESS  = 16'h0005;
  localparam logic [15:0] CHANNEL_BASE   = 16'h0100;
  localparam logic [2:0]  LOAD           = 3'd2;

  int  abort_marks = 0;
  bit  drain_watch = 1'b0;
  int  drain_words = 0;

  // readout words, with rd_last on the last one only
  always @(posedge clk_core) begin
    if (drain_watch && rd_valid === 1'b1 && rd_ready === 1'b1) begin
      if ((rd_last === 1'b1) != (drain_words == DRAIN_WORDS - 1))
        fail($sformatf("rd_last %b with readout word %0d", rd_last, drain_words));
      drain_words++;
    end
  end

  task automatic late_abort(input int trial);
    logic [31:0] read_data;
    logic [31:0] abort_status;
    logic [31:0] armed_status;
    int          exit_offset;
    real         load_edge;
    real         raise_edge;
    real         first_core;
    real         abort_edge;
    real         release_time;
    real         assert_time;
    real         ack_expected;
    real         ack_phase;
    bit          planned = 1'b0;
    int          waited = 0;
    int          polls = 0;
    int          cycles = 0;

    exit_offset = trial - ABORT_TRIALS / 2;
    wait_state(IDLE, "IDLE");

    // START in IDLE, with edge S found from LOAD's reads
    nav_reads = 0;
    reg_req   = 1'b1;
    reg_write = 1'b1;
    reg_addr  = CONTROL_ADDRESS;
    reg_wdata = 32'h1;
    do begin
      reg_cycle();
      waited++;
    end while (!reg_ack && waited < ACK_LIMIT);
    reg_req = 1'b0;
    if (!reg_ack || nav_reads == 0) begin
      fail($sformatf("late ABORT trial %0d: START not acknowledged or no LOAD read seen", trial));
      return;
    end
    load_edge = nav_read_time - nav_reads * core_period_ns;

    // Plan back from the ABORT. The clk_reg edge that raises its request
    // level must stay 0.1 ns from every clk_core edge, and so must the
    // clk_reg edges that take the acknowledge level back.
    for (int step = 1; step <= PLAN_LIMIT && !planned; step++) begin
      raise_edge = reg_rise_time + step * REG_PERIOD_NS;
      first_core = core_rise_time + core_period_ns * $ceil((raise_edge - core_rise_time) / core_period_ns);
      abort_edge = first_core + 2.0 * core_period_ns;
      ack_phase  = abort_edge - raise_edge - REG_PERIOD_NS * $floor((abort_edge - raise_edge) / REG_PERIOD_NS);
      if (first_core - raise_edge >= 0.1 && first_core - raise_edge <= core_period_ns - 0.1 &&
          ack_phase >= 0.1 && ack_phase <= REG_PERIOD_NS - 0.1) begin
        release_time = abort_edge - (CLEAR_EXIT_EDGE + exit_offset - 1 + RELEASE_LEAD) * core_period_ns;
        assert_time  = release_time - ABORT_RESET_LOW_NS;
        planned      = assert_time >= $realtime + 1.0;
      end
    end
    if (!planned || assert_time > load_edge + LOAD_ASSERT_LIMIT * core_period_ns) begin
      fail($sformatf("late ABORT trial %0d: no clk_reg edge for the ABORT with the reset inside LOAD", trial));
      return;
    end

    // core reset in LOAD
    #(assert_time - $realtime);
    rst_core_n = 1'b0;
    #(ABORT_RESET_LOW_NS);
    rst_core_n = 1'b1;

    // the host's one ABORT for that START
    #(raise_edge - REG_PERIOD_NS + 2.0 - $realtime);
    reg_req   = 1'b1;
    reg_write = 1'b1;
    reg_addr  = CONTROL_ADDRESS;
    reg_wdata = 32'h2;
    waited = 0;
    do begin
      reg_cycle();
      waited++;
    end while (!reg_ack && waited < ACK_LIMIT);
    reg_req = 1'b0;
    ack_expected = raise_edge + REG_PERIOD_NS * ($floor((abort_edge - raise_edge) / REG_PERIOD_NS) + 3.0);
    if (!reg_ack)
      fail($sformatf("late ABORT trial %0d: no reg_ack for ABORT", trial));
    else if (reg_rise_time < ack_expected - 0.001 || reg_rise_time > ack_expected + 0.001)
      fail($sformatf("late ABORT trial %0d: reg_ack at %0.3f ns, expected at %0.3f ns for an ABORT taken at R%0d",
                     trial, reg_rise_time, ack_expected, CLEAR_EXIT_EDGE + exit_offset));
    repeat (4) reg_cycle();
    access(1'b0, STATUS_ADDRESS, '0, abort_status);
    if (abort_status[11] === 1'b1)
      abort_marks++;

    // host sequence after a core reset
    wait_state(IDLE, "IDLE");
    for (int word = 0; word < NAV_WORDS; word++)
      access(1'b1, NAV_ADDRESS + 16'(word), 32'hB4E1_7A2C ^ (32'(word) * 32'h0001_0203), read_data);
    access(1'b1, EPOCHS_ADDRESS, 32'h1, read_data);
    access(1'b1, SPE_ADDRESS, 32'(SAMPLES_PER_EPOCH), read_data);
    access(1'b1, SPACING_ADDRESS, 32'h0004_2C1D, read_data);
    access(1'b1, DRIFT_ADDRESS, 32'hFFFF_F3A0, read_data);
    for (int channel = 0; channel < TOTAL_CHANNELS; channel++) begin
      access(1'b1, CHANNEL_BASE + 16'(4 * channel), 32'h0123_4567 * 32'(channel + 1), read_data);
      access(1'b1, CHANNEL_BASE + 16'(4 * channel + 1), 32'h0000_1F3B * 32'(channel + 1), read_data);
      access(1'b1, CHANNEL_BASE + 16'(4 * channel + 2), (32'(channel) << 16) | 32'(409 * channel), read_data);
    end
    access(1'b1, CONTROL_ADDRESS, 32'h1, read_data);
    do begin
      access(1'b0, STATUS_ADDRESS, '0, armed_status);
      polls++;
    end while (armed_status[2:0] === LOAD && polls < POLL_LIMIT);
    if (armed_status[2:0] !== ARMED || armed_status[12] !== 1'b0)
      fail($sformatf("late ABORT trial %0d: STATUS %08h after LOAD, ARMED with bit 12 clear expected", trial, armed_status));

    // one full epoch, then the drain
    drain_words = 0;
    drain_watch = 1'b1;
    @(posedge clk_core);
    streaming = 1'b1;
    while (streamed < SAMPLES_PER_EPOCH)
      @(posedge clk_core);
    streaming = 1'b0;
    while (drain_words < DRAIN_WORDS && cycles < DRAIN_WORDS + DRAIN_START_LIMIT) begin
      @(posedge clk_core);
      cycles++;
    end
    wait_state(IDLE, "IDLE");
    drain_watch = 1'b0;
    if (drain_words != DRAIN_WORDS)
      fail($sformatf("late ABORT trial %0d: %0d readout words after the integration, %0d expected (ABORT taken at R%0d, STATUS %08h after it)",
                     trial, drain_words, DRAIN_WORDS, CLEAR_EXIT_EDGE + exit_offset, abort_status));
    $display("late ABORT %0d: rst_core_n at edge S + %0.2f, ABORT raised %0.2f ns before a clk_core edge and taken at R%0d, STATUS %08h after it and %08h after LOAD, %0d readout words",
             trial, (assert_time - load_edge) / core_period_ns, first_core - raise_edge, CLEAR_EXIT_EDGE + exit_offset,
             abort_status, armed_status, drain_words);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // Both resets fall only once the reset synchronizers have released, since
  // in simulation a register behind a clock gate takes its asynchronous
  // reset only at a falling edge of the synchronized reset. The design's
  // assertions stay off until then, because it runs from its unknown
  // initial state for those two clk_reg cycles.
  initial begin
    logic [31:0] read_data;

    $assertoff;
    repeat (2) reg_cycle();
    rst_core_n = 1'b0;
    rst_reg_n  = 1'b0;
    repeat (4) reg_cycle();
    $asserton;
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

    for (int pulse = 0; pulse < RUN_PULSES; pulse++)
      running_reset(pulse);

    wait_state(IDLE, "IDLE");
    access(1'b1, NAV_ADDRESS, 32'h6C3A_95E1, read_data);
    access(1'b1, NAV_ADDRESS + 16'h1, 32'h0F5A_C396, read_data);
    for (int trial = 0; trial < CUT_TRIALS; trial++)
      cut_nav_write(trial);
    for (int trial = 0; trial < HELD_TRIALS; trial++)
      held_request(trial);
    for (int trial = 0; trial < ABORT_TRIALS; trial++)
      late_abort(trial);

    if (strips_watched != STRIPS)
      fail($sformatf("%0d strips watched, %0d expected", strips_watched, STRIPS));
    if (navs_watched != 1)
      fail($sformatf("%0d nav-bit memories watched, 1 expected", navs_watched));

    $display("core reset release: %0d phases, %0d early and %0d late acknowledges",
             ROUNDS * PHASE_STEPS, early, late);
    $display("strip writes: %0d strips watched through %0d resets, %0d of them in a running integration; %0d writes enabled in reset and %0d at the first edge after",
             strips_watched, 1 + ROUNDS * PHASE_STEPS + RUN_PULSES + ABORT_TRIALS, RUN_PULSES, writes_in_reset, writes_after_release);
    $display("cut NAV writes: %0d trials, %0d with a clk_reg edge between the cut and the write",
             CUT_TRIALS, cut_exercised);
    $display("held requests: %0d trials, %0d with a clk_reg edge of the reset between the cut and S + 41",
             HELD_TRIALS, held_exercised);
    if (held_exercised == 0)
      fail("no held request trial had a clk_reg edge of the reset before S + 41");
    $display("late ABORTs: %0d trials taken at R%0d to R%0d, %0d of them with the abort mark set after the ABORT",
             ABORT_TRIALS, CLEAR_EXIT_EDGE - ABORT_TRIALS / 2, CLEAR_EXIT_EDGE - ABORT_TRIALS / 2 + ABORT_TRIALS - 1, abort_marks);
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
    #1ms;
    $display("BENCH FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
