// ============================================================================
// strip_write_watch.sv
// Port B write enable of one strip at its pins
// ============================================================================

`timescale 1ns/1ps

module strip_write_watch (
  input logic clock,
  input logic memory_enable,
  input logic write_enable
);

  logic  enabled;
  logic  enabled_at_fall = 1'b0;
  int    writes = 0;
  string moment;

  assign enabled = memory_enable & write_enable;

  initial
    core_reset_tb.strips_watched++;

  // macro write at the rising edge of B_CLK
  always @(posedge clock) begin
    if (core_reset_tb.write_quiet && enabled !== 1'b0) begin
      if (core_reset_tb.partition_reset_n) begin
        core_reset_tb.writes_after_release++;
        moment = "at the first edge after the core reset";
      end else begin
        core_reset_tb.writes_in_reset++;
        moment = "in the core reset";
      end
      core_reset_tb.fail($sformatf("%m: B_MEN %b and B_WEN %b %s", memory_enable, write_enable, moment));
    end
    if (core_reset_tb.count_writes && enabled === 1'b1)
      writes++;
  end

  // The bench asserts the reset after a falling edge, so this is the
  // enable's level at the assertion.
  always @(negedge clock)
    enabled_at_fall = enabled;

  // tally at each assertion of the core reset
  always @(negedge core_reset_tb.rst_core_n) begin
    if (core_reset_tb.count_writes) begin
      if (writes > 0)
        core_reset_tb.strips_writing++;
      if (enabled_at_fall === 1'b1)
        core_reset_tb.strips_enabled++;
    end
    writes = 0;
  end

endmodule
