// ============================================================================
// cie_navbits.sv
// Nav-bit memory, load sequence and refill selection
// ============================================================================

module cie_navbits
  import cie_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,

  // integration load
  input  logic                                   load_start,
  output logic                                   loading,

  // register access
  input  logic                                   nav_request,
  input  logic                                   nav_write,
  input  logic [7:0]                             nav_address,
  input  logic [31:0]                            nav_write_data,
  output logic                                   nav_grant,
  output logic [31:0]                            nav_read_data,

  // channel groups
  output logic                                   load_reading,
  output logic [LOCAL_BITS-1:0]                  load_channel_local,
  output access_kind_t                           access_kind,
  output logic [CHANNEL_BITS-1:0]                access_channel,
  input  logic [PARTITIONS-1:0]                  offer_valid,
  input  logic [PARTITIONS-1:0][LOCAL_BITS-1:0]  offer_local,
  input  logic [PARTITIONS-1:0][7:0]             offer_pointer,
  input  logic [PARTITIONS-1:0][4:0]             offer_shift,
  output access_kind_t                           landing_kind,
  output logic [CHANNEL_BITS-1:0]                landing_channel,
  output logic [4:0]                             landing_shift,
  output logic [31:0]                            landing_word
);

  localparam int TOTAL_CHANNELS = PARTITIONS * CHANNELS;
  localparam int LOAD_READS     = 2 * TOTAL_CHANNELS;

  // the counter runs two edges past the last read while its word lands
  localparam int LOAD_BITS = $clog2(LOAD_READS + 2);

  // ==========================================================================
  // Load sequence
  // ==========================================================================

  // Reads alternate between the current and the next word of each channel,
  // channel 0 first.
  logic [LOAD_BITS-1:0]     load_count;
  logic [CHANNEL_BITS-1:0]  load_channel;
  logic                     load_next_word;

  assign load_reading       = loading && load_count < LOAD_BITS'(LOAD_READS);
  assign load_channel       = CHANNEL_BITS'(load_count[LOAD_BITS-1:1]);
  assign load_channel_local = load_channel[CHANNEL_BITS-1:2];
  assign load_next_word     = load_count[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loading    <= 1'b0;
      load_count <= '0;
    end else if (load_start) begin
      loading    <= 1'b1;
      load_count <= '0;
    end else if (loading) begin
      loading    <= load_count != LOAD_BITS'(LOAD_READS + 1);
      load_count <= load_count + 1'b1;
    end
  end

  // ==========================================================================
  // Refill selection
  // ==========================================================================

  // Channel c is local index c / 4 of group c mod 4, so the lowest pending
  // channel is the offer with the smallest local index, the lowest group on
  // a tie. With no offer, group 0 is taken.
  logic                     refill_any;
  logic [1:0]               refill_group;
  logic [LOCAL_BITS-1:0]    refill_local;
  logic                     refill_found;
  logic [CHANNEL_BITS-1:0]  refill_channel;
  logic                     refill_issue;

  always_comb begin
    refill_found = 1'b0;
    refill_group = '0;
    refill_local = offer_local[0];
    for (int group = 0; group < PARTITIONS; group++) begin
      if (offer_valid[group] && (!refill_found || offer_local[group] < refill_local)) begin
        refill_found = 1'b1;
        refill_group = 2'(group);
        refill_local = offer_local[group];
      end
    end
  end

  assign refill_channel = {refill_local, refill_group};
  assign refill_any     = |offer_valid;
  assign refill_issue   = refill_any & ~load_reading;

  // a register access waits for the first cycle without a refill request
  assign nav_grant = nav_request & ~load_reading & ~refill_any;

  // ==========================================================================
  // Memory access
  // ==========================================================================

  logic [1:0]   pointer_group;
  logic [7:0]   base_address;
  logic         address_step;
  logic [7:0]   memory_address;
  logic         memory_enable;
  logic         memory_write;
  logic [31:0]  memory_read_data;

  assign pointer_group = load_reading ? load_channel[1:0] : refill_group;
  assign base_address  = offer_pointer[pointer_group];

  always_comb begin
    if (load_reading) begin
      address_step   = load_next_word;
      access_kind    = load_next_word ? KIND_NEXT : KIND_CURRENT;
      access_channel = load_channel;
    end else begin
      address_step   = 1'b1;
      access_kind    = refill_issue ? KIND_NEXT : KIND_NONE;
      access_channel = refill_channel;
    end
  end

  assign memory_enable  = load_reading | refill_issue | nav_grant;
  assign memory_write   = nav_grant & nav_write;
  assign memory_address = nav_grant ? nav_address : base_address + 8'(address_step);

  cie_sram_1p u_memory (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (nav_write_data),
    .read_data  (memory_read_data)
  );

  // ==========================================================================
  // Read data capture
  // ==========================================================================

  // The macro's output comes late in the cycle, so it is captured before
  // anything uses it.
  access_kind_t             issued_kind;
  logic [CHANNEL_BITS-1:0]  issued_channel;
  logic [4:0]               issued_shift;
  logic                     issued_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued_kind  <= KIND_NONE;
      issued_read  <= 1'b0;
      landing_kind <= KIND_NONE;
    end else begin
      issued_kind  <= access_kind;
      issued_read  <= memory_enable & ~memory_write;
      landing_kind <= issued_kind;
    end
  end

  always_ff @(posedge clk) begin
    issued_channel  <= access_channel;
    issued_shift    <= offer_shift[pointer_group];
    landing_channel <= issued_channel;
    landing_shift   <= issued_shift;
    if (issued_read)
      landing_word <= memory_read_data;
  end

  assign nav_read_data = landing_word;

endmodule
