// ============================================================================
// cie_navbits.sv
// Navigation bit words, refill and bit lookup
// ============================================================================

module cie_navbits
  import cie_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // bit pointers from the register map
  input  logic [PARTITIONS*CHANNELS-1:0][12:0]  bit_address,
  input  logic [PARTITIONS*CHANNELS-1:0][4:0]   bit_epoch,

  // integration load
  input  logic                                  load_start,
  output logic                                  loading,

  // lookup for the ingress
  input  logic [CHANNEL_BITS-1:0]               lookup_channel,
  input  logic                                  epoch_step,
  output logic                                  lookup_bit,

  // register access
  input  logic                                  nav_request,
  input  logic                                  nav_write,
  input  logic [7:0]                            nav_address,
  input  logic [31:0]                           nav_write_data,
  output logic                                  nav_grant,
  output logic [31:0]                           nav_read_data
);

  localparam int TOTAL_CHANNELS = PARTITIONS * CHANNELS;
  localparam int LOAD_READS     = 2 * TOTAL_CHANNELS;

  // the counter runs two edges past the last read while its word lands
  localparam int LOAD_BITS = $clog2(LOAD_READS + 2);

  localparam logic [4:0] LAST_EPOCH_OF_BIT = 5'd19;
  localparam logic [4:0] LAST_BIT_OF_WORD  = 5'd31;

  typedef enum logic [1:0] {
    KIND_NONE,
    KIND_CURRENT,
    KIND_NEXT
  } kind_t;

  // ==========================================================================
  // Load sequence
  // ==========================================================================

  // Reads alternate between the current and the next word of each channel,
  // channel 0 first.
  logic [LOAD_BITS-1:0]     load_count;
  logic                     load_reading;
  logic [CHANNEL_BITS-1:0]  load_channel;
  logic                     load_next_word;

  assign load_reading   = loading && load_count < LOAD_BITS'(LOAD_READS);
  assign load_channel   = CHANNEL_BITS'(load_count[LOAD_BITS-1:1]);
  assign load_next_word = load_count[0];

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
  // Memory arbitration
  // ==========================================================================

  logic [TOTAL_CHANNELS-1:0]      refill_pending;
  logic [TOTAL_CHANNELS-1:0][7:0] next_address;
  logic                           refill_any;
  logic [CHANNEL_BITS-1:0]        refill_channel;
  logic                           refill_issue;

  always_comb begin
    refill_channel = '0;
    for (int channel = TOTAL_CHANNELS - 1; channel >= 0; channel--)
      if (refill_pending[channel])
        refill_channel = CHANNEL_BITS'(channel);
  end

  assign refill_any   = |refill_pending;
  assign refill_issue = refill_any & ~load_reading;

  // a register access waits for the first cycle without a refill request
  assign nav_grant = nav_request & ~load_reading & ~refill_any;

  logic [7:0]               base_address;
  logic                     address_step;
  logic [7:0]               memory_address;
  logic                     memory_enable;
  logic                     memory_write;
  logic [31:0]              memory_read_data;
  kind_t                    access_kind;
  logic [CHANNEL_BITS-1:0]  access_channel;

  always_comb begin
    if (load_reading) begin
      base_address   = bit_address[load_channel][12:5];
      address_step   = load_next_word;
      access_kind    = load_next_word ? KIND_NEXT : KIND_CURRENT;
      access_channel = load_channel;
    end else begin
      base_address   = next_address[refill_channel];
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
  kind_t                    issued_kind;
  logic [CHANNEL_BITS-1:0]  issued_channel;
  logic [4:0]               issued_shift;
  logic                     issued_read;
  kind_t                    landing_kind;
  logic [CHANNEL_BITS-1:0]  landing_channel;
  logic [4:0]               landing_shift;
  logic [31:0]              landing_word;
  logic [31:0]              shifted_word;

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
    issued_shift    <= bit_address[access_channel][4:0];
    landing_channel <= issued_channel;
    landing_shift   <= issued_shift;
    if (issued_read)
      landing_word <= memory_read_data;
  end

  assign nav_read_data = landing_word;
  assign shifted_word  = landing_word >> landing_shift;

  // ==========================================================================
  // Channel bit state
  // ==========================================================================

  // The current word shifts right as bits are used, so its bit 0 is always
  // the channel's bit and bit 1 the bit after it. Only the next word and the
  // five-bit counters are needed besides, which keeps the lookup short.
  logic [TOTAL_CHANNELS-1:0] stay_bit;
  logic [TOTAL_CHANNELS-1:0] stepped_bit;

  for (genvar channel = 0; channel < TOTAL_CHANNELS; channel++) begin : g_channel
    logic [4:0]  epoch_count;
    logic [4:0]  bit_index;
    logic [31:0] current_word;
    logic [31:0] next_word;
    logic        bit_done;
    logic        word_done;
    logic        advance;
    logic        load_current;
    logic        load_next;
    logic        issue_current;
    logic        issue_next;
    logic        current_clk;
    logic        next_clk;
    logic [7:0]  next_pointer;
    logic        refill_wanted;

    assign bit_done      = epoch_count == LAST_EPOCH_OF_BIT;
    assign word_done     = bit_index == LAST_BIT_OF_WORD;
    assign advance       = epoch_step & bit_done;
    assign issue_current = access_kind == KIND_CURRENT && access_channel == CHANNEL_BITS'(channel);
    assign issue_next    = access_kind == KIND_NEXT && access_channel == CHANNEL_BITS'(channel);
    assign load_current  = landing_kind == KIND_CURRENT && landing_channel == CHANNEL_BITS'(channel);
    assign load_next     = landing_kind == KIND_NEXT && landing_channel == CHANNEL_BITS'(channel);

    // counters and pointers
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        epoch_count   <= '0;
        bit_index     <= '0;
        next_pointer  <= '0;
        refill_wanted <= 1'b0;
      end else begin
        if (issue_current) begin
          epoch_count <= bit_epoch[channel];
          bit_index   <= bit_address[channel][4:0];
        end else if (epoch_step) begin
          epoch_count <= bit_done ? 5'd0 : epoch_count + 1'b1;
          if (bit_done)
            bit_index <= bit_index + 1'b1;
        end
        if (issue_next)
          next_pointer <= memory_address;
        if (load_start)
          refill_wanted <= 1'b0;
        else if (advance & word_done)
          refill_wanted <= 1'b1;
        else if (issue_next)
          refill_wanted <= 1'b0;
      end
    end

    assign next_address[channel]   = next_pointer;
    assign refill_pending[channel] = refill_wanted;

    // words
    cie_clock_gate u_current_gate (
      .clk         (clk),
      .enable      (load_current | advance),
      .test_enable (scan_en),
      .gated_clk   (current_clk)
    );

    cie_clock_gate u_next_gate (
      .clk         (clk),
      .enable      (load_next),
      .test_enable (scan_en),
      .gated_clk   (next_clk)
    );

    always_ff @(posedge current_clk) begin
      if (load_current)
        current_word <= shifted_word;
      else if (word_done)
        current_word <= next_word;
      else
        current_word <= current_word >> 1;
    end

    always_ff @(posedge next_clk) begin
      next_word <= landing_word;
    end

    // bit in this epoch, and in the next one should the step come now
    assign stay_bit[channel]    = current_word[0];
    assign stepped_bit[channel] = !bit_done ? current_word[0] :
                                  word_done ? next_word[0] :
                                              current_word[1];

    // a word lasts 640 epochs, far longer than any refill takes
    refill_in_time : assert property (@(posedge clk) disable iff (!rst_n)
      !(advance && word_done && refill_wanted));
  end

  // ==========================================================================
  // Lookup
  // ==========================================================================

  logic stay_selected;
  logic stepped_selected;

  always_comb begin
    stay_selected    = 1'b0;
    stepped_selected = 1'b0;
    for (int channel = 0; channel < TOTAL_CHANNELS; channel++) begin
      if (lookup_channel == CHANNEL_BITS'(channel)) begin
        stay_selected    = stay_bit[channel];
        stepped_selected = stepped_bit[channel];
      end
    end
  end

  assign lookup_bit = epoch_step ? stepped_selected : stay_selected;

endmodule
