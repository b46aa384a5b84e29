// ============================================================================
// cie_regport_reg.sv
// Register port, clk_reg side
// ============================================================================

module cie_regport_reg (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_core_n,

  // host
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // crossing to the core
  output logic        request_level,
  output logic        held_write,
  output logic [15:0] held_address,
  output logic [31:0] held_write_data,
  input  logic        ack_level,
  input  logic [31:0] core_read_data
);

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  logic ack_seen;
  logic core_running;

  cie_sync u_ack_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (ack_level),
    .data_out (ack_seen)
  );

  // core-reset flag, set while rst_core_n is seen low
  cie_sync u_core_reset_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (rst_core_n),
    .data_out (core_running)
  );

  // ==========================================================================
  // Handshake
  // ==========================================================================

  logic start;
  logic complete;

  assign start    = ~request_level & ~reg_ack & reg_req & ~ack_seen;
  assign complete = request_level & ack_seen & core_running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_level <= 1'b0;
      reg_ack       <= 1'b0;
      reg_rdata     <= '0;
    end else begin
      if (start)
        request_level <= 1'b1;
      else if (complete)
        request_level <= 1'b0;
      reg_ack <= complete;
      if (complete)
        reg_rdata <= core_read_data;
    end
  end

  // The held fields have no reset. A request cleared by rst_n may still be
  // performed by the core, which must see the fields it was raised with.
  // The reset clears every term that holds start low, so the fields load
  // only while rst_n is released. rst_core_n plays no part: a request
  // raised while only the core is in reset is performed with its own fields
  // after the core leaves reset.
  always_ff @(posedge clk) begin
    if (start && rst_n) begin
      held_write      <= reg_write;
      held_address    <= reg_addr;
      held_write_data <= reg_wdata;
    end
  end

  // ==========================================================================
  // Handshake rules
  // ==========================================================================

  ack_one_cycle : assert property (@(posedge clk) disable iff (!rst_n)
    reg_ack |=> !reg_ack);

  ack_needs_core : assert property (@(posedge clk) disable iff (!rst_n)
    reg_ack |-> $past(core_running));

  fields_held : assert property (@(posedge clk) disable iff (!rst_n)
    request_level |=> $stable(held_address) && $stable(held_write_data) && $stable(held_write));

endmodule
