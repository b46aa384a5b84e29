// ============================================================================
// cie_accumulator.sv
// Accumulator strips, saturating update, clear and drain
// ============================================================================

module cie_accumulator
  import cie_pkg::*;
#(
  parameter int CELL_BITS = $clog2(CELLS)
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // update, cell after edge s+3 and increment after edge s+5
  input  logic                      update_valid,
  input  logic [CELL_BITS-1:0]      update_cell,
  input  logic                      update_done,
  input  logic [INCREMENT_BITS-1:0] increment_i,
  input  logic [INCREMENT_BITS-1:0] increment_q,

  // drain reads
  input  logic                      drain_read,
  input  logic [CELL_BITS-1:0]      drain_cell,
  output logic                      drain_word_valid,
  output logic [SUM_BITS-1:0]       drain_word_i,
  output logic [SUM_BITS-1:0]       drain_word_q,

  // clear and status
  input  logic                      clear_start,
  output logic                      busy_next,
  output logic                      ev_saturate,
  output logic                      ev_epoch_done
);

  localparam int WORD_BITS = CELL_BITS - 1;
  localparam int BANKS     = 2;

  // ==========================================================================
  // Read stage, address taken by port A at the next edge
  // ==========================================================================

  logic [CELL_BITS-1:0] request_cell;
  logic                 request_valid;
  logic [BANKS-1:0]     read_enable;
  logic                 read_drain;
  logic                 read_done;
  logic [WORD_BITS-1:0] read_word;
  logic                 read_clk;

  assign request_valid = update_valid | drain_read;
  assign request_cell  = update_valid ? update_cell : drain_cell;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= '0;
      read_drain  <= 1'b0;
      read_done   <= 1'b0;
    end else begin
      read_enable[0] <= request_valid & ~request_cell[0];
      read_enable[1] <= request_valid & request_cell[0];
      read_drain     <= drain_read & ~update_valid;
      read_done      <= update_valid & update_done;
    end
  end

  cie_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (request_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_word <= request_cell[CELL_BITS-1:1];
  end

  // ==========================================================================
  // Middle stage, read in the macros
  // ==========================================================================

  logic [BANKS-1:0]     middle_enable;
  logic                 middle_drain;
  logic                 middle_done;
  logic [WORD_BITS-1:0] middle_word;
  logic                 middle_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      middle_enable <= '0;
      middle_drain  <= 1'b0;
      middle_done   <= 1'b0;
    end else begin
      middle_enable <= read_enable;
      middle_drain  <= read_drain;
      middle_done   <= read_done;
    end
  end

  cie_clock_gate u_middle_gate (
    .clk         (clk),
    .enable      (|read_enable),
    .test_enable (scan_en),
    .gated_clk   (middle_clk)
  );

  always_ff @(posedge middle_clk) begin
    middle_word <= read_word;
  end

  // ==========================================================================
  // Clear sequence
  // ==========================================================================

  logic                 clear_active;
  logic [WORD_BITS-1:0] clear_word;
  logic                 clear_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      clear_active <= 1'b0;
    else if (clear_start)
      clear_active <= 1'b1;
    else if (clear_active)
      clear_active <= ~&clear_word;
  end

  cie_clock_gate u_clear_gate (
    .clk         (clk),
    .enable      (clear_start | clear_active),
    .test_enable (scan_en),
    .gated_clk   (clear_clk)
  );

  always_ff @(posedge clear_clk or negedge rst_n) begin
    if (!rst_n)
      clear_word <= '0;
    else
      clear_word <= clear_start ? '0 : clear_word + 1'b1;
  end

  // ==========================================================================
  // Write stage, taken by port B at the next edge
  // ==========================================================================

  logic [BANKS-1:0]          write_enable;
  logic                      write_update;
  logic                      write_drain;
  logic                      write_done;
  logic                      write_bank;
  logic [WORD_BITS-1:0]      write_word;
  logic [INCREMENT_BITS-1:0] write_increment_i;
  logic [INCREMENT_BITS-1:0] write_increment_q;
  logic                      write_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= '0;
      write_update <= 1'b0;
      write_drain  <= 1'b0;
      write_done   <= 1'b0;
    end else begin
      write_enable <= clear_active ? '1 : middle_enable;
      write_update <= |middle_enable & ~middle_drain & ~clear_active;
      write_drain  <= middle_drain;
      write_done   <= middle_done;
    end
  end

  // every write stage that uses these follows a read or a clear
  cie_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (clear_active | (|middle_enable)),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_bank        <= middle_enable[1];
    write_word        <= clear_active ? clear_word : middle_word;
    write_increment_i <= increment_i;
    write_increment_q <= increment_q;
  end

  // ==========================================================================
  // Strips and read data registers
  // ==========================================================================

  logic [SUM_BITS-1:0] strip_i [BANKS];
  logic [SUM_BITS-1:0] strip_q [BANKS];
  logic [SUM_BITS-1:0] held_i  [BANKS];
  logic [SUM_BITS-1:0] held_q  [BANKS];
  logic [SUM_BITS-1:0] write_data_i;
  logic [SUM_BITS-1:0] write_data_q;

  cie_sram_2p u_bank0_i (
    .clk           (clk),
    .read_enable   (read_enable[0]),
    .read_address  (read_word),
    .read_data     (strip_i[0]),
    .write_enable  (write_enable[0]),
    .write_address (write_word),
    .write_data    (write_data_i)
  );

  cie_sram_2p u_bank0_q (
    .clk           (clk),
    .read_enable   (read_enable[0]),
    .read_address  (read_word),
    .read_data     (strip_q[0]),
    .write_enable  (write_enable[0]),
    .write_address (write_word),
    .write_data    (write_data_q)
  );

  cie_sram_2p u_bank1_i (
    .clk           (clk),
    .read_enable   (read_enable[1]),
    .read_address  (read_word),
    .read_data     (strip_i[1]),
    .write_enable  (write_enable[1]),
    .write_address (write_word),
    .write_data    (write_data_i)
  );

  cie_sram_2p u_bank1_q (
    .clk           (clk),
    .read_enable   (read_enable[1]),
    .read_address  (read_word),
    .read_data     (strip_q[1]),
    .write_enable  (write_enable[1]),
    .write_address (write_word),
    .write_data    (write_data_q)
  );

  // The read path leaves no time for logic, so these registers load every
  // cycle straight from the macro outputs, without an enable. They stay
  // ungated, since the layout clocks them from leaves behind the buffer
  // that drives each strip's A_CLK.
  always_ff @(posedge clk) begin
    held_i <= strip_i;
    held_q <= strip_q;
  end

  // ==========================================================================
  // Bank select and saturating add
  // ==========================================================================

  function automatic logic [SUM_BITS:0] saturating_add(
    input logic [SUM_BITS-1:0]       sum,
    input logic [INCREMENT_BITS-1:0] increment
  );
    logic [SUM_BITS:0] total;
    total = {sum[SUM_BITS-1], sum} + (SUM_BITS+1)'($signed(increment));
    if (total[SUM_BITS] != total[SUM_BITS-1])
      saturating_add = {1'b1, total[SUM_BITS], {(SUM_BITS-1){~total[SUM_BITS]}}};
    else
      saturating_add = {1'b0, total[SUM_BITS-1:0]};
  endfunction

  logic [SUM_BITS-1:0] selected_i;
  logic [SUM_BITS-1:0] selected_q;
  logic [SUM_BITS-1:0] updated_i;
  logic [SUM_BITS-1:0] updated_q;
  logic                clamped_i;
  logic                clamped_q;

  assign selected_i = held_i[write_bank];
  assign selected_q = held_q[write_bank];

  assign {clamped_i, updated_i} = saturating_add(selected_i, write_increment_i);
  assign {clamped_q, updated_q} = saturating_add(selected_q, write_increment_q);

  // drain and clear write zero
  assign write_data_i = write_update ? updated_i : '0;
  assign write_data_q = write_update ? updated_q : '0;

  // ==========================================================================
  // Drain word, events and busy
  // ==========================================================================

  assign drain_word_valid = write_drain;
  assign drain_word_i     = selected_i;
  assign drain_word_q     = selected_q;

  // Both events are loaded at the write edge, so each pulse follows the write
  // of its cell by one cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_saturate   <= 1'b0;
      ev_epoch_done <= 1'b0;
    end else begin
      ev_saturate   <= write_update & (clamped_i | clamped_q);
      ev_epoch_done <= write_update & write_done;
    end
  end

  assign busy_next = request_valid
                   | (|read_enable)
                   | (|middle_enable)
                   | clear_start
                   | clear_active;

  // ==========================================================================
  // Conforming use
  // ==========================================================================

  // a cell is never read while its own write is still to come
  read_after_write : assert property (@(posedge clk) disable iff (!rst_n)
    !((|(read_enable & middle_enable) && read_word == middle_word)
      || (|(read_enable & write_enable) && read_word == write_word)));

  drain_during_update : assert property (@(posedge clk) disable iff (!rst_n)
    !(update_valid && drain_read));

  clear_during_update : assert property (@(posedge clk) disable iff (!rst_n)
    !(clear_active && |middle_enable));

endmodule
