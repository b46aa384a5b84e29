// ============================================================================
// cie_channels.sv
// Parameter and nav-bit state of one channel group
// ============================================================================

module cie_channels
  import cie_pkg::*;
#(
  parameter int GROUP = 0
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // register writes and read-back
  input  logic                        parameter_write,
  input  logic [7:0]                  parameter_address,
  input  logic [31:0]                 write_data,
  output logic [31:0]                 read_word,

  // parameter load
  input  load_phase_t                 load_phase,
  input  logic [LOCAL_BITS-1:0]       load_local,
  input  logic [31:0]                 drift,
  input  logic [31:0]                 spacing,
  output logic [31:0]                 cfg_data,

  // nav-bit memory accesses
  input  logic                        load_start,
  input  logic                        load_reading,
  input  logic [LOCAL_BITS-1:0]       load_channel_local,
  input  access_kind_t                access_kind,
  input  logic [CHANNEL_BITS-1:0]     access_channel,
  output logic                        offer_valid,
  output logic [LOCAL_BITS-1:0]       offer_local,
  output logic [7:0]                  offer_pointer,
  output logic [4:0]                  offer_shift,
  input  access_kind_t                landing_kind,
  input  logic [CHANNEL_BITS-1:0]     landing_channel,
  input  logic [4:0]                  landing_shift,
  input  logic [31:0]                 landing_word,

  // bit lookup
  input  logic                        epoch_step,
  input  logic [LOCAL_BITS-1:0]       lookup_local,
  output logic                        lookup_bit
);

  localparam logic [1:0] DOPPLER_WORD = 2'd0;
  localparam logic [1:0] RATE_WORD    = 2'd1;
  localparam logic [1:0] POINTER_WORD = 2'd2;

  localparam logic [4:0] LAST_EPOCH_OF_BIT = 5'd19;
  localparam logic [4:0] LAST_BIT_OF_WORD  = 5'd31;

  logic [CHANNELS-1:0][31:0] doppler;
  logic [CHANNELS-1:0][31:0] rate;
  logic [CHANNELS-1:0][12:0] bit_address;
  logic [CHANNELS-1:0][4:0]  bit_epoch;
  logic [CHANNELS-1:0][7:0]  next_address;
  logic [CHANNELS-1:0]       refill_pending;
  logic [CHANNELS-1:0]       stay_bit;
  logic [CHANNELS-1:0]       stepped_bit;
  logic [31:0]               shifted_word;

  logic                      group_write;
  logic [3:0]                write_local;

  assign group_write  = parameter_write && parameter_address[3:2] == 2'(GROUP);
  assign write_local  = parameter_address[7:4];
  assign shifted_word = landing_word >> landing_shift;

  // ==========================================================================
  // Channels
  // ==========================================================================

  for (genvar local_index = 0; local_index < CHANNELS; local_index++) begin : g_channel
    localparam logic [CHANNEL_BITS-1:0] CHANNEL = CHANNEL_BITS'(local_index * PARTITIONS + GROUP);

    // parameter registers
    logic        channel_write;
    logic        doppler_clk;
    logic        rate_clk;
    logic        pointer_clk;
    logic [31:0] doppler_value;
    logic [31:0] rate_value;
    logic [12:0] address_value;
    logic [4:0]  epoch_value;

    assign channel_write = group_write && write_local == 4'(local_index);

    cie_clock_gate u_doppler_gate (
      .clk         (clk),
      .enable      (channel_write && parameter_address[1:0] == DOPPLER_WORD),
      .test_enable (scan_en),
      .gated_clk   (doppler_clk)
    );

    cie_clock_gate u_rate_gate (
      .clk         (clk),
      .enable      (channel_write && parameter_address[1:0] == RATE_WORD),
      .test_enable (scan_en),
      .gated_clk   (rate_clk)
    );

    cie_clock_gate u_pointer_gate (
      .clk         (clk),
      .enable      (channel_write && parameter_address[1:0] == POINTER_WORD),
      .test_enable (scan_en),
      .gated_clk   (pointer_clk)
    );

    always_ff @(posedge doppler_clk or negedge rst_n) begin
      if (!rst_n)
        doppler_value <= '0;
      else
        doppler_value <= write_data;
    end

    always_ff @(posedge rate_clk or negedge rst_n) begin
      if (!rst_n)
        rate_value <= '0;
      else
        rate_value <= write_data;
    end

    always_ff @(posedge pointer_clk or negedge rst_n) begin
      if (!rst_n) begin
        address_value <= '0;
        epoch_value   <= '0;
      end else begin
        address_value <= write_data[12:0];
        epoch_value   <= write_data[20:16];
      end
    end

    assign doppler[local_index]     = doppler_value;
    assign rate[local_index]        = rate_value;
    assign bit_address[local_index] = address_value;
    assign bit_epoch[local_index]   = epoch_value;

    // nav-bit state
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
    assign issue_current = access_kind == KIND_CURRENT && access_channel == CHANNEL;
    assign issue_next    = access_kind == KIND_NEXT && access_channel == CHANNEL;
    assign load_current  = landing_kind == KIND_CURRENT && landing_channel == CHANNEL;
    assign load_next     = landing_kind == KIND_NEXT && landing_channel == CHANNEL;

    // A next-word read addresses the word after the channel's own pointer:
    // the bit pointer's word during the load, the refill pointer after it.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        epoch_count   <= '0;
        bit_index     <= '0;
        next_pointer  <= '0;
        refill_wanted <= 1'b0;
      end else begin
        if (issue_current) begin
          epoch_count <= epoch_value;
          bit_index   <= address_value[4:0];
        end else if (epoch_step) begin
          epoch_count <= bit_done ? 5'd0 : epoch_count + 1'b1;
          if (bit_done)
            bit_index <= bit_index + 1'b1;
        end
        if (issue_next)
          next_pointer <= (load_reading ? address_value[12:5] : next_pointer) + 8'd1;
        if (load_start)
          refill_wanted <= 1'b0;
        else if (advance & word_done)
          refill_wanted <= 1'b1;
        else if (issue_next)
          refill_wanted <= 1'b0;
      end
    end

    assign next_address[local_index]   = next_pointer;
    assign refill_pending[local_index] = refill_wanted;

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
    assign stay_bit[local_index]    = current_word[0];
    assign stepped_bit[local_index] = !bit_done ? current_word[0] :
                                      word_done ? next_word[0] :
                                                  current_word[1];

    // a word lasts 640 epochs, far longer than any refill takes
    refill_in_time : assert property (@(posedge clk) disable iff (!rst_n)
      !(advance && word_done && refill_wanted));
  end

  // ==========================================================================
  // Read-back
  // ==========================================================================

  always_comb begin
    read_word = '0;
    for (int local_index = 0; local_index < CHANNELS; local_index++) begin
      if (write_local == 4'(local_index)) begin
        case (parameter_address[1:0])
          DOPPLER_WORD: read_word = doppler[local_index];
          RATE_WORD:    read_word = rate[local_index];
          POINTER_WORD: read_word = {11'b0, bit_epoch[local_index], 3'b0, bit_address[local_index]};
          default:      read_word = '0;
        endcase
      end
    end
  end

  // ==========================================================================
  // Parameter load
  // ==========================================================================

  logic [31:0] selected_doppler;
  logic [31:0] selected_rate;

  always_comb begin
    selected_doppler = '0;
    selected_rate    = '0;
    for (int local_index = 0; local_index < CHANNELS; local_index++) begin
      if (load_local == LOCAL_BITS'(local_index)) begin
        selected_doppler = doppler[local_index];
        selected_rate    = rate[local_index];
      end
    end
  end

  // cfg_data is taken only in LOAD's emitting cycles, when the phase is not done
  logic cfg_clk;

  cie_clock_gate u_cfg_gate (
    .clk         (clk),
    .enable      (load_phase != PHASE_DONE),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    case (load_phase)
      PHASE_FREQUENCY: cfg_data <= selected_doppler + drift;
      PHASE_RATE:      cfg_data <= selected_rate;
      default:         cfg_data <= spacing;
    endcase
  end

  // ==========================================================================
  // Refill offer
  // ==========================================================================

  // The lowest pending local channel, or during the load the channel being
  // read. With nothing pending the offer carries local channel 0.
  logic [LOCAL_BITS-1:0] pending_local;
  logic [LOCAL_BITS-1:0] pointer_local;

  always_comb begin
    pending_local = '0;
    for (int local_index = CHANNELS - 1; local_index >= 0; local_index--)
      if (refill_pending[local_index])
        pending_local = LOCAL_BITS'(local_index);
  end

  assign pointer_local = load_reading ? load_channel_local : pending_local;

  always_comb begin
    offer_pointer = '0;
    offer_shift   = '0;
    for (int local_index = 0; local_index < CHANNELS; local_index++) begin
      if (pointer_local == LOCAL_BITS'(local_index)) begin
        offer_pointer = load_reading ? bit_address[local_index][12:5] : next_address[local_index];
        offer_shift   = bit_address[local_index][4:0];
      end
    end
  end

  assign offer_valid = |refill_pending;
  assign offer_local = pending_local;

  // ==========================================================================
  // Lookup
  // ==========================================================================

  logic stay_selected;
  logic stepped_selected;

  always_comb begin
    stay_selected    = 1'b0;
    stepped_selected = 1'b0;
    for (int local_index = 0; local_index < CHANNELS; local_index++) begin
      if (lookup_local == LOCAL_BITS'(local_index)) begin
        stay_selected    = stay_bit[local_index];
        stepped_selected = stepped_bit[local_index];
      end
    end
  end

  assign lookup_bit = epoch_step ? stepped_selected : stay_selected;

endmodule
