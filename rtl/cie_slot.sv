// ============================================================================
// cie_slot.sv
// Sample port register, queue, epoch steps and hypothesis issue
// ============================================================================

module cie_slot
  import cie_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // sample stream from the partition pins
  input  logic                   in_valid,
  input  logic                   in_marker,
  input  logic                   in_last,
  input  logic                   in_bit,
  input  logic [LOCAL_BITS-1:0]  in_channel,
  input  logic [TAP_BITS-1:0]    in_tap,
  input  logic [SAMPLE_BITS-1:0] in_i,
  input  logic [SAMPLE_BITS-1:0] in_q,

  // epoch steps
  input  logic                   start,
  output logic                   step,

  // hypothesis issued at edge s
  output logic                   issue_valid,
  output logic [1:0]             issue_hypothesis,
  output logic [LOCAL_BITS-1:0]  issue_channel,
  output logic [TAP_BITS-1:0]    issue_tap,
  output logic [SAMPLE_BITS-1:0] issue_i,
  output logic [SAMPLE_BITS-1:0] issue_q,
  output logic                   issue_bit,
  output logic                   issue_last,

  output logic                   busy_next,
  output logic                   ev_drop,
  output logic                   ev_missed
);

  localparam int QUEUE_DEPTH  = 4;
  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);
  localparam int STEP_BITS    = 3;

  typedef struct packed {
    logic [LOCAL_BITS-1:0]  channel;
    logic [TAP_BITS-1:0]    tap;
    logic [SAMPLE_BITS-1:0] i;
    logic [SAMPLE_BITS-1:0] q;
    logic                   nav_bit;
    logic                   last;
  } sample_t;

  // ==========================================================================
  // Port register
  // ==========================================================================

  logic    port_valid;
  logic    port_marker;
  sample_t port_sample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid  <= 1'b0;
      port_marker <= 1'b0;
    end else begin
      port_valid  <= in_valid;
      port_marker <= in_marker;
    end
  end

  logic port_clk;

  cie_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_sample.channel <= in_channel;
    port_sample.tap     <= in_tap;
    port_sample.i       <= in_i;
    port_sample.q       <= in_q;
    port_sample.nav_bit <= in_bit;
    port_sample.last    <= in_last;
  end

  // ==========================================================================
  // Pending epoch steps
  // ==========================================================================

  logic [STEP_BITS-1:0] pending;
  logic [STEP_BITS:0]   marker_total;
  logic [STEP_BITS-1:0] port_steps;
  logic                 overflow;
  logic                 overflow_seen;

  // a count that would pass 7 stays at 7
  assign marker_total = {1'b0, pending} + (STEP_BITS+1)'(port_marker);
  assign port_steps   = marker_total[STEP_BITS] ? '1 : marker_total[STEP_BITS-1:0];

  // A count that passed 7 is a missed step only once a sample takes it. An
  // idle partition keeps collecting markers and must not set the flag.
  assign overflow_seen = overflow | marker_total[STEP_BITS];

  // ==========================================================================
  // Slot decision
  // ==========================================================================

  sample_t                 queue_sample [QUEUE_DEPTH];
  logic [STEP_BITS-1:0]    queue_steps  [QUEUE_DEPTH];
  logic [POINTER_BITS-1:0] queue_head;
  logic [POINTER_BITS-1:0] queue_tail;
  logic [POINTER_BITS:0]   queue_count;
  logic [POINTER_BITS:0]   queue_count_next;

  logic                    stepping;
  logic [STEP_BITS-1:0]    stepping_count;
  logic                    continuing;
  logic                    free;
  logic                    take_queue;
  logic                    take_port;
  logic                    active;
  logic [STEP_BITS-1:0]    slot_steps;
  logic                    issue_first;
  logic                    stepping_next;
  logic                    issue_valid_next;

  // A sample with more than one step stays in the slot and steps once an
  // edge. It is older than anything queued, so it keeps the slot.
  assign continuing = issue_valid && issue_hypothesis != 2'd3;
  assign free       = !continuing && !stepping;
  assign take_queue = free && queue_count != '0;
  assign take_port  = free && queue_count == '0 && port_valid;
  assign active     = take_queue || take_port || stepping;

  always_comb begin
    if (stepping)
      slot_steps = stepping_count;
    else if (take_queue)
      slot_steps = queue_steps[queue_head];
    else
      slot_steps = port_steps;
  end

  assign step             = active && slot_steps != '0;
  assign issue_first      = active && slot_steps <= STEP_BITS'(1);
  assign stepping_next    = active && slot_steps > STEP_BITS'(1);
  assign issue_valid_next = continuing || issue_first;

  // ==========================================================================
  // Port sample into the queue, or dropped
  // ==========================================================================

  logic push;
  logic drop;
  logic count_taken;

  assign push = port_valid && !take_port && (queue_count != (POINTER_BITS+1)'(QUEUE_DEPTH) || take_queue);
  assign drop = port_valid && !take_port && !push;
  assign count_taken = take_port || push;

  assign queue_count_next = queue_count + (POINTER_BITS+1)'(push) - (POINTER_BITS+1)'(take_queue);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending     <= '0;
      overflow    <= 1'b0;
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
      ev_drop     <= 1'b0;
      ev_missed   <= 1'b0;
    end else begin
      if (start || count_taken) begin
        pending  <= '0;
        overflow <= 1'b0;
      end else begin
        pending  <= port_steps;
        overflow <= overflow_seen;
      end
      if (take_queue)
        queue_head <= queue_head + 1'b1;
      if (push)
        queue_tail <= queue_tail + 1'b1;
      queue_count <= queue_count_next;
      ev_drop     <= drop;
      ev_missed   <= count_taken && !start && overflow_seen;
    end
  end

  // ==========================================================================
  // Queue entries
  // ==========================================================================

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
    logic                 entry_clk;
    sample_t              entry_sample;
    logic [STEP_BITS-1:0] entry_steps;

    cie_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && queue_tail == POINTER_BITS'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_sample <= port_sample;
      entry_steps  <= port_steps;
    end

    assign queue_sample[entry] = entry_sample;
    assign queue_steps[entry]  = entry_steps;
  end

  // ==========================================================================
  // Slot and issue registers
  // ==========================================================================

  sample_t slot_sample;
  logic    slot_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid      <= 1'b0;
      issue_hypothesis <= '0;
      stepping         <= 1'b0;
      stepping_count   <= '0;
    end else begin
      issue_valid      <= issue_valid_next;
      issue_hypothesis <= continuing ? issue_hypothesis + 1'b1 : 2'd0;
      stepping         <= stepping_next;
      if (active)
        stepping_count <= slot_steps - 1'b1;
    end
  end

  cie_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (take_queue | take_port),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot_sample <= take_queue ? queue_sample[queue_head] : port_sample;
  end

  assign issue_channel = slot_sample.channel;
  assign issue_tap     = slot_sample.tap;
  assign issue_i       = slot_sample.i;
  assign issue_q       = slot_sample.q;
  assign issue_bit     = slot_sample.nav_bit;
  assign issue_last    = slot_sample.last;

  // ==========================================================================
  // Busy after the coming edge
  // ==========================================================================

  assign busy_next = in_valid
                   || queue_count_next != '0
                   || stepping_next
                   || issue_valid_next;

endmodule
