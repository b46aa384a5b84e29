// ============================================================================
// scan_shift_driver.sv
// Shift patterns through every chain and compare
// ============================================================================

`timescale 1ns / 1ps

// Each chain first takes an alternating pattern as long as the chain, then a
// single one, at an offset of its own chain number, followed by zeros. What
// leaves a chain of length L at the falling edge after rising edge j must be
// what entered it before edge j - L + 1. An alternating pattern alone would
// pass a chain that is two flops short, and the lone one pins the length.
module scan_shift_driver
  import scan_chains_pkg::*;
(
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int MAX_REPORTS = 3;

  int compared   [CHAINS];
  int mismatches [CHAINS];
  int unknown    [CHAINS];

  function automatic logic stream_bit(input int chain, input int cycle);
    if (cycle < LENGTH[chain]) begin
      return logic'((cycle + chain) % 2);
    end
    return logic'(cycle == LENGTH[chain] + chain);
  endfunction

  function automatic int longest();
    int length = 0;
    foreach (LENGTH[chain]) begin
      if (LENGTH[chain] > length) begin
        length = LENGTH[chain];
      end
    end
    return length;
  endfunction

  task automatic compare(input int chain, input int cycle);
    logic expected;
    expected = stream_bit(chain, cycle - LENGTH[chain]) ^ INVERTED[chain];
    compared[chain]++;
    if (scan_out[chain] !== expected) begin
      mismatches[chain]++;
      if ($isunknown(scan_out[chain])) begin
        unknown[chain]++;
      end
      if (mismatches[chain] <= MAX_REPORTS) begin
        $error("SCAN chain %0d cycle %0d: scan_out is %b, expected %b",
               chain, cycle, scan_out[chain], expected);
      end
    end
  endtask

  task automatic report();
    int failed = 0;
    foreach (LENGTH[chain]) begin
      if (LENGTH[chain] == 0) begin
        failed++;
        $display("SCAN chain %0d: not simulated, no traced length", chain);
      end else begin
        if (mismatches[chain] != 0 || compared[chain] == 0) begin
          failed++;
        end
        $display("SCAN chain %0d: %0d flops, %0d cycles compared, %0d mismatches, %0d unknown",
                 chain, LENGTH[chain], compared[chain], mismatches[chain], unknown[chain]);
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS %s", LEVEL);
    end else begin
      $error("SCAN FAIL %s: %0d of %0d chains", LEVEL, failed, CHAINS);
    end
  endtask

  initial begin
    int cycles;
    cycles = 2 * longest() + CHAINS + 2;

    foreach (LENGTH[chain]) begin
      scan_in[chain] = stream_bit(chain, 0);
    end

    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(negedge clk);
      foreach (LENGTH[chain]) begin
        if (LENGTH[chain] > 0 && cycle >= LENGTH[chain]) begin
          compare(chain, cycle);
        end
        scan_in[chain] = stream_bit(chain, cycle);
      end
    end

    report();
    $finish;
  end

endmodule
