// ============================================================================
// xcheck_probe.sv
// Unknown-value monitor for one output
// ============================================================================

`timescale 1ns / 1ps

package xcheck_pkg;

  int   probes;
  int   unknown_total;
  int   unknown_at_start;
  event report_due;

  // A run in which no output was unknown before reset did not start from an
  // unknown state, and proves nothing.
  task automatic report(input string level, input int cycles);
    -> report_due;
    #1;
    $display("XCHECK %s: %0d probes, %0d unknown before reset, %0d clk_core cycles after reset, %0d unknown samples",
             level, probes, unknown_at_start, cycles, unknown_total);
    if (probes > 0 && unknown_at_start > 0 && unknown_total == 0) begin
      $display("XCHECK PASS");
    end else begin
      $error("XCHECK FAIL");
    end
  endtask

endpackage

// The value is sampled at every falling edge of its clock. Once armed, a
// sample counts only where the qualifier is not 0, so that a data output is
// judged only in the cycles in which its valid is not 0.
module xcheck_probe #(
  parameter string NAME  = "",
  parameter int    WIDTH = 1
) (
  input logic             clk,
  input logic             armed,
  input logic             qualifier,
  input logic [WIDTH-1:0] value
);

  int samples;
  int unknown_samples;
  bit unknown_before;

  initial xcheck_pkg::probes++;

  always @(negedge clk) begin
    if (!armed) begin
      if ($isunknown(value) && !unknown_before) begin
        unknown_before = 1'b1;
        xcheck_pkg::unknown_at_start++;
      end
    end else if (qualifier !== 1'b0) begin
      samples++;
      if ($isunknown(value)) begin
        unknown_samples++;
        xcheck_pkg::unknown_total++;
        if (unknown_samples == 1) begin
          $error("XCHECK %s is %b at %0.3f ns", NAME, value, $realtime);
        end
      end
    end
  end

  always @(xcheck_pkg::report_due) begin
    $display("XCHECK %6d samples %6d unknown  %s", samples, unknown_samples, NAME);
  end

endmodule
