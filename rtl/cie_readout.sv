// ============================================================================
// cie_readout.sv
// Partition drain credits, word buffer and readout port
// ============================================================================

module cie_readout
  import cie_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  input  logic                                 draining,
  output logic                                 last_taken,

  // partition drain ports
  input  logic [PARTITIONS-1:0]                drain_valid,
  input  logic [PARTITIONS-1:0][2*SUM_BITS-1:0] drain_data,
  output logic [PARTITIONS-1:0]                drain_credit,

  // readout port
  output logic                                 rd_valid,
  output logic [2*SUM_BITS-1:0]                rd_data,
  output logic                                 rd_last,
  input  logic                                 rd_ready
);

  localparam int PARTITION_BITS = 2;
  localparam int CELL_BITS      = $clog2(CELLS);
  localparam int WORD_BITS      = $clog2(PARTITIONS * CELLS);

  // A credit leaves here at edge c and its word is written into the buffer
  // at edge c+6 (one edge to the partition pin, four in the partition, one
  // back). With the decision one edge before the credit, the loop is seven
  // words long, and eight words keep rd_valid high at one word a cycle. The
  // pointers wrap by overflow, so the depth must be a power of two.
  localparam int DEPTH        = 8;
  localparam int POINTER_BITS = $clog2(DEPTH);

  // ==========================================================================
  // Credits
  // ==========================================================================

  // Reserved counts the words credited and not yet moved to the output
  // register, so the buffer can never overflow.
  logic [PARTITION_BITS-1:0] credit_partition;
  logic [CELL_BITS-1:0]      credit_cell;
  logic                      credits_finished;
  logic [POINTER_BITS:0]     reserved;
  logic                      pop;
  logic                      issue;

  assign issue = draining & ~credits_finished & (reserved != (POINTER_BITS+1)'(DEPTH) | pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_partition <= '0;
      credit_cell      <= '0;
      credits_finished <= 1'b0;
    end else if (!draining) begin
      credit_partition <= '0;
      credit_cell      <= '0;
      credits_finished <= 1'b0;
    end else if (issue) begin
      credit_cell <= credit_cell + 1'b1;
      if (&credit_cell) begin
        credit_partition <= credit_partition + 1'b1;
        credits_finished <= &credit_partition;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved     <= '0;
      drain_credit <= '0;
    end else begin
      reserved <= reserved + (POINTER_BITS+1)'(issue) - (POINTER_BITS+1)'(pop);
      for (int partition = 0; partition < PARTITIONS; partition++)
        drain_credit[partition] <= issue && credit_partition == PARTITION_BITS'(partition);
    end
  end

  // ==========================================================================
  // Word buffer
  // ==========================================================================

  // Only the partition being drained returns words, so the ports are merged
  // by an OR of their valid-gated data.
  logic                    arriving;
  logic [2*SUM_BITS-1:0]   arriving_data;
  logic [2*SUM_BITS-1:0]   buffer [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   buffer_count;

  always_comb begin
    arriving_data = '0;
    for (int partition = 0; partition < PARTITIONS; partition++)
      arriving_data = arriving_data | (drain_data[partition] & {2*SUM_BITS{drain_valid[partition]}});
  end

  assign arriving = |drain_valid;
  assign pop      = buffer_count != '0 && (!rd_valid || rd_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      buffer_count  <= '0;
    end else begin
      if (arriving)
        write_pointer <= write_pointer + 1'b1;
      if (pop)
        read_pointer <= read_pointer + 1'b1;
      buffer_count <= buffer_count + (POINTER_BITS+1)'(arriving) - (POINTER_BITS+1)'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (arriving)
      buffer[write_pointer] <= arriving_data;
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  logic [WORD_BITS-1:0] word_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid   <= 1'b0;
      rd_last    <= 1'b0;
      rd_data    <= '0;
      word_count <= '0;
    end else begin
      if (pop) begin
        rd_valid   <= 1'b1;
        rd_data    <= buffer[read_pointer];
        rd_last    <= &word_count;
        word_count <= word_count + 1'b1;
      end else if (rd_ready) begin
        rd_valid <= 1'b0;
        rd_last  <= 1'b0;
      end
    end
  end

  assign last_taken = rd_valid & rd_ready & rd_last;

  // ==========================================================================
  // Readout rules
  // ==========================================================================

  // A core reset ends the drain, which releases the last two rules.
  one_drain_port : assert property (@(posedge clk) disable iff (!rst_n)
    (drain_valid & (drain_valid - 1'b1)) == '0);

  buffer_never_overflows : assert property (@(posedge clk) disable iff (!rst_n)
    !(arriving && buffer_count == (POINTER_BITS+1)'(DEPTH) && !pop));

  valid_held_in_drain : assert property (@(posedge clk) disable iff (!rst_n)
    rd_valid && !(rd_ready && rd_last) |=> rd_valid || !draining);

  data_held_while_stalled : assert property (@(posedge clk) disable iff (!rst_n)
    rd_valid && !rd_ready |=> ($stable(rd_data) && $stable(rd_last)) || !draining);

endmodule
