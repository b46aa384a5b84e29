// ============================================================================
// cie_registers.sv
// Register map, status and timing monitors
// ============================================================================

module cie_registers
  import cie_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,

  // register port
  input  logic                                    access_request,
  input  logic                                    held_write,
  input  logic [15:0]                             held_address,
  input  logic [31:0]                             held_write_data,
  output logic                                    access_done,
  output logic [31:0]                             access_read_data,

  // nav-bit memory
  output logic                                    nav_request,
  output logic                                    nav_write,
  output logic [7:0]                              nav_address,
  output logic [31:0]                             nav_write_data,
  input  logic                                    nav_grant,
  input  logic [31:0]                             nav_read_data,

  // commands
  output logic                                    command_start,
  output logic                                    command_abort,
  output logic                                    command_finish,

  // integration parameters
  output logic [15:0]                             epochs,
  output logic [10:0]                             samples_per_epoch,
  output logic [31:0]                             spacing,
  output logic [31:0]                             drift,

  // channel groups
  output logic                                    parameter_write,
  input  logic [PARTITIONS-1:0][31:0]             group_read_word,

  // status sources
  input  logic [2:0]                              state,
  input  logic                                    abort_mark,
  input  logic                                    load_enter,
  input  logic                                    epoch_short,
  input  logic                                    finish_short,
  input  logic                                    ingress_drop,
  input  logic [PARTITIONS-1:0]                   closing_sent,

  // partition events
  input  logic [PARTITIONS-1:0]                   ev_drop,
  input  logic [PARTITIONS-1:0]                   ev_saturate,
  input  logic [PARTITIONS-1:0]                   ev_missed,
  input  logic [PARTITIONS-1:0]                   ev_epoch_done
);

  localparam int TOTAL_CHANNELS = PARTITIONS * CHANNELS;

  localparam logic [3:0] CONTROL_ADDR    = 4'h0;
  localparam logic [3:0] STATUS_ADDR     = 4'h1;
  localparam logic [3:0] EPOCHS_ADDR     = 4'h2;
  localparam logic [3:0] SPE_ADDR        = 4'h3;
  localparam logic [3:0] SPACING_ADDR    = 4'h4;
  localparam logic [3:0] DRIFT_ADDR      = 4'h5;
  localparam logic [3:0] DROPS_ADDR      = 4'h6;
  localparam logic [3:0] LATENCY_ADDR    = 4'h7;
  localparam logic [3:0] EPOCH_TIME_ADDR = 4'h8;
  localparam logic [3:0] REVISION_ADDR   = 4'h9;

  localparam logic [2:0] LOAD_STATE = 3'd2;

  // ==========================================================================
  // Address decode
  // ==========================================================================

  logic       control_select;
  logic       parameter_select;
  logic       nav_select;
  logic [5:0] parameter_channel;
  logic       common_select;
  logic       write_strobe;
  logic       control_write;
  logic       parameter_strobe;
  logic       loading;
  logic       store_write;
  logic       common_write;
  logic       refused_write;

  assign parameter_channel = held_address[7:2];

  assign control_select   = held_address[15:4] == '0;
  assign common_select    = control_select && held_address[3:0] >= EPOCHS_ADDR && held_address[3:0] <= DRIFT_ADDR;
  assign parameter_select = held_address[15:8] == 8'h01 && parameter_channel < 6'(TOTAL_CHANNELS);
  assign nav_select       = held_address[15:8] == 8'h10;

  // every access but NAV is done in the cycle it is requested
  assign write_strobe     = access_request & held_write & ~nav_select;
  assign control_write    = write_strobe & control_select;
  assign parameter_strobe = write_strobe & (common_select | parameter_select);

  // A parameter write taken in LOAD is acknowledged and dropped, so the
  // integration being loaded keeps the values that stood at START.
  assign loading         = state == LOAD_STATE;
  assign store_write     = parameter_strobe & ~loading;
  assign refused_write   = parameter_strobe & loading;
  assign common_write    = store_write & common_select;
  assign parameter_write = store_write & parameter_select;

  // ==========================================================================
  // Commands
  // ==========================================================================

  logic command_write;

  assign command_write  = control_write && held_address[3:0] == CONTROL_ADDR;
  assign command_start  = command_write & held_write_data[0];
  assign command_abort  = command_write & held_write_data[1];
  assign command_finish = command_write & held_write_data[2];

  // ==========================================================================
  // Common parameters
  // ==========================================================================

  logic epochs_clk;
  logic spe_clk;
  logic spacing_clk;
  logic drift_clk;

  cie_clock_gate u_epochs_gate (
    .clk         (clk),
    .enable      (common_write && held_address[3:0] == EPOCHS_ADDR),
    .test_enable (scan_en),
    .gated_clk   (epochs_clk)
  );

  cie_clock_gate u_spe_gate (
    .clk         (clk),
    .enable      (common_write && held_address[3:0] == SPE_ADDR),
    .test_enable (scan_en),
    .gated_clk   (spe_clk)
  );

  cie_clock_gate u_spacing_gate (
    .clk         (clk),
    .enable      (common_write && held_address[3:0] == SPACING_ADDR),
    .test_enable (scan_en),
    .gated_clk   (spacing_clk)
  );

  cie_clock_gate u_drift_gate (
    .clk         (clk),
    .enable      (common_write && held_address[3:0] == DRIFT_ADDR),
    .test_enable (scan_en),
    .gated_clk   (drift_clk)
  );

  always_ff @(posedge epochs_clk or negedge rst_n) begin
    if (!rst_n)
      epochs <= 16'd1;
    else
      epochs <= held_write_data[15:0];
  end

  always_ff @(posedge spe_clk or negedge rst_n) begin
    if (!rst_n)
      samples_per_epoch <= 11'(SAMPLES_PER_EPOCH);
    else
      samples_per_epoch <= held_write_data[10:0];
  end

  always_ff @(posedge spacing_clk or negedge rst_n) begin
    if (!rst_n)
      spacing <= '0;
    else
      spacing <= held_write_data;
  end

  always_ff @(posedge drift_clk or negedge rst_n) begin
    if (!rst_n)
      drift <= '0;
    else
      drift <= held_write_data;
  end

  // ==========================================================================
  // Nav-bit memory access
  // ==========================================================================

  // The memory answers in the second cycle after the grant. A write waits as
  // long, which keeps the port's timing the same for both.
  logic nav_issued;
  logic nav_returned;

  assign nav_request    = access_request & nav_select & ~nav_issued & ~nav_returned;
  assign nav_write      = held_write;
  assign nav_address    = held_address[7:0];
  assign nav_write_data = held_write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nav_issued   <= 1'b0;
      nav_returned <= 1'b0;
    end else begin
      nav_issued   <= nav_request & nav_grant;
      nav_returned <= nav_issued;
    end
  end

  // ==========================================================================
  // Partition events
  // ==========================================================================

  logic [PARTITIONS-1:0] drop_event;
  logic [PARTITIONS-1:0] saturate_event;
  logic [PARTITIONS-1:0] missed_event;
  logic [PARTITIONS-1:0] done_event;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_event     <= '0;
      saturate_event <= '0;
      missed_event   <= '0;
      done_event     <= '0;
    end else begin
      drop_event     <= ev_drop;
      saturate_event <= ev_saturate;
      missed_event   <= ev_missed;
      done_event     <= ev_epoch_done;
    end
  end

  // ==========================================================================
  // Status flags and drop counter
  // ==========================================================================

  logic        short_flag;
  logic        saturation_flag;
  logic        missed_flag;
  logic        refused_flag;
  logic [15:0] drops;
  logic [2:0]  drop_increment;
  logic [16:0] drop_sum;

  always_comb begin
    drop_increment = {2'b0, ingress_drop};
    for (int partition = 0; partition < PARTITIONS; partition++)
      drop_increment = drop_increment + {2'b0, drop_event[partition]};
  end

  assign drop_sum = {1'b0, drops} + {14'b0, drop_increment};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      short_flag      <= 1'b0;
      saturation_flag <= 1'b0;
      missed_flag     <= 1'b0;
      refused_flag    <= 1'b0;
      drops           <= '0;
    end else if (load_enter) begin
      short_flag      <= 1'b0;
      saturation_flag <= 1'b0;
      missed_flag     <= 1'b0;
      refused_flag    <= 1'b0;
      drops           <= '0;
    end else begin
      short_flag      <= short_flag | epoch_short | finish_short;
      saturation_flag <= saturation_flag | (|saturate_event);
      missed_flag     <= missed_flag | (|missed_event);
      refused_flag    <= refused_flag | refused_write;
      drops           <= drop_sum[16] ? '1 : drop_sum[15:0];
    end
  end

  // ==========================================================================
  // Latency monitor
  // ==========================================================================

  // Each partition answers its closing samples in order, so a small queue of
  // time stamps per partition pairs every epoch-done pulse with its sample.
  // The stamp is pushed three cycles after the distribution register, in the
  // cycle in which the partition's drop event for that sample is seen, so a
  // closing sample dropped at a full queue is never pushed. Latency stays far
  // below 256 cycles (four queued samples ahead at most), so 8-bit stamps
  // suffice.
  localparam int STAMP_DEPTH = 8;

  // The stamp is taken four edges after the sampling edge and the registered
  // epoch-done pulse is seen one edge after the write, so the latency is the
  // difference of the two plus three.
  localparam logic [7:0] STAMP_OFFSET = 8'd3;

  logic [7:0]                  cycle_count;
  logic [PARTITIONS-1:0]       stamp_pop;
  logic [PARTITIONS-1:0][7:0]  stamp_latency;
  logic [PARTITIONS-1:0][7:0]  finished_latency;
  logic [7:0]                  latency;
  logic [7:0]                  latency_low;
  logic [7:0]                  latency_high;
  logic [7:0]                  latency_peak;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      cycle_count <= '0;
    else
      cycle_count <= cycle_count + 1'b1;
  end

  for (genvar partition = 0; partition < PARTITIONS; partition++) begin : g_stamp
    logic [2:0] closing_delay;
    logic [7:0] stamp [STAMP_DEPTH];
    logic [2:0] write_pointer;
    logic [2:0] read_pointer;
    logic [3:0] stamp_count;
    logic       push;

    assign push                     = closing_delay[2] & ~drop_event[partition] & ~stamp_count[3];
    assign stamp_pop[partition]     = done_event[partition] && stamp_count != '0;
    assign stamp_latency[partition] = cycle_count - stamp[read_pointer] + STAMP_OFFSET;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        closing_delay <= '0;
        write_pointer <= '0;
        read_pointer  <= '0;
        stamp_count   <= '0;
      end else if (load_enter) begin
        closing_delay <= '0;
        write_pointer <= '0;
        read_pointer  <= '0;
        stamp_count   <= '0;
      end else begin
        closing_delay <= {closing_delay[1:0], closing_sent[partition]};
        if (push)
          write_pointer <= write_pointer + 1'b1;
        if (stamp_pop[partition])
          read_pointer <= read_pointer + 1'b1;
        stamp_count <= stamp_count + {3'b0, push} - {3'b0, stamp_pop[partition]};
      end
    end

    always_ff @(posedge clk) begin
      if (push)
        stamp[write_pointer] <= cycle_count;
    end
  end

  // one cycle to form each partition's figure, one to take the largest
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finished_latency <= '0;
    end else begin
      for (int partition = 0; partition < PARTITIONS; partition++)
        finished_latency[partition] <= stamp_pop[partition] ? stamp_latency[partition] : 8'd0;
    end
  end

  assign latency_low  = finished_latency[0] > finished_latency[1] ? finished_latency[0] : finished_latency[1];
  assign latency_high = finished_latency[2] > finished_latency[3] ? finished_latency[2] : finished_latency[3];
  assign latency_peak = latency_low > latency_high ? latency_low : latency_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      latency <= '0;
    else if (load_enter)
      latency <= '0;
    else if (latency_peak > latency)
      latency <= latency_peak;
  end

  // ==========================================================================
  // Epoch time monitor
  // ==========================================================================

  logic [15:0] epoch_time;
  logic [15:0] since_done;
  logic [16:0] since_next;
  logic        done_seen;
  logic        done_any;
  logic        done_several;

  assign since_next   = {1'b0, since_done} + 17'd1;
  assign done_any     = |done_event;
  assign done_several = (done_event & (done_event - 1'b1)) != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_time <= '0;
      since_done <= '0;
      done_seen  <= 1'b0;
    end else if (load_enter) begin
      epoch_time <= '0;
      since_done <= '0;
      done_seen  <= 1'b0;
    end else if (done_any) begin
      if (done_several)
        epoch_time <= '0;
      else if (done_seen)
        epoch_time <= since_next[16] ? '1 : since_next[15:0];
      since_done <= '0;
      done_seen  <= 1'b1;
    end else begin
      since_done <= since_next[16] ? '1 : since_next[15:0];
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [31:0] register_read_data;
  logic [31:0] control_read_data;
  logic [31:0] parameter_read_data;
  logic [23:0] revision;

  // a separate module, so that synthesis folds no tie into the decode
  cie_revision u_revision (
    .revision (revision)
  );

  always_comb begin
    case (held_address[3:0])
      STATUS_ADDR:     control_read_data = {19'b0, refused_flag, abort_mark, missed_flag, saturation_flag, short_flag, 5'b0, state};
      EPOCHS_ADDR:     control_read_data = {16'b0, epochs};
      SPE_ADDR:        control_read_data = {21'b0, samples_per_epoch};
      SPACING_ADDR:    control_read_data = spacing;
      DRIFT_ADDR:      control_read_data = drift;
      DROPS_ADDR:      control_read_data = {16'b0, drops};
      LATENCY_ADDR:    control_read_data = {24'b0, latency};
      EPOCH_TIME_ADDR: control_read_data = {16'b0, epoch_time};
      REVISION_ADDR:   control_read_data = {8'b0, revision};
      default:         control_read_data = '0;
    endcase
  end

  // the group holds channel bits 1:0, and its word is chosen inside it
  assign parameter_read_data = group_read_word[parameter_channel[1:0]];

  always_comb begin
    if (control_select)
      register_read_data = control_read_data;
    else if (parameter_select)
      register_read_data = parameter_read_data;
    else
      register_read_data = '0;
  end

  assign access_done      = nav_select ? nav_returned : access_request;
  assign access_read_data = nav_select ? nav_read_data : register_read_data;

  // START is taken in IDLE only, so a refusal never meets the clear
  refusal_apart_from_start : assert property (@(posedge clk) disable iff (!rst_n)
    !(refused_write && load_enter));

endmodule
