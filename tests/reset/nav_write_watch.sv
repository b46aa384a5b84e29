// ============================================================================
// nav_write_watch.sv
// Nav-bit memory reads and writes at its pins
// ============================================================================

`timescale 1ns/1ps

module nav_write_watch (
  input logic        clock,
  input logic        memory_enable,
  input logic        write_enable,
  input logic [7:0]  address,
  input logic [31:0] write_data
);

  initial
    core_reset_tb.navs_watched++;

  // macro access at the rising edge of A_CLK
  always @(posedge clock) begin
    if (core_reset_tb.nav_watch && (memory_enable === 1'bx || write_enable === 1'bx))
      core_reset_tb.fail($sformatf("%m: A_MEN %b and A_WEN %b", memory_enable, write_enable));
    if (memory_enable === 1'b1 && write_enable === 1'b0) begin
      core_reset_tb.nav_reads++;
      core_reset_tb.nav_read_time = $realtime;
    end
    if (memory_enable === 1'b1 && write_enable === 1'b1)
      core_reset_tb.nav_write_seen(address, write_data);
  end

endmodule
