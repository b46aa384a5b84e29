// ============================================================================
// load_length_check.sv
// LOAD length of every integration against the reference model
// ============================================================================

module load_length_check #(
  parameter int CYCLES = 0
) (
  input logic       clk,
  input logic       rst_n,
  input logic [2:0] state_code
);

  localparam logic [2:0] LOAD  = 3'd2;
  localparam logic [2:0] ARMED = 3'd3;

  int length = 0;
  int checked = 0;
  int wrong = 0;

  // A LOAD cut short by ABORT or a reset is not measured
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      length = 0;
    end else if (state_code == LOAD) begin
      length++;
    end else begin
      if (length > 0 && state_code == ARMED) begin
        checked++;
        if (length != CYCLES) begin
          wrong++;
          $display("LOAD LENGTH %0d cycles at %0.3f ns, the model's %0d", length, $realtime, CYCLES);
        end
      end
      length = 0;
    end
  end

  final
    $display("LOAD LENGTH CHECK: %0d integrations, %0d of another length than %0d cycles", checked, wrong, CYCLES);

endmodule

bind cie_sequencer load_length_check #(.CYCLES(`LOAD_CYCLES)) u_load_length (
  .clk        (clk),
  .rst_n      (rst_n),
  .state_code (state_code)
);
