// ============================================================================
// tacna_cie.sv
// Tacna-CIE top level with four partitions
// ============================================================================

module tacna_cie
  import cie_pkg::*;
(
  // correlator input
  input  logic                    clk_core,
  input  logic                    rst_core_n,
  input  logic                    corr_valid,
  input  logic                    corr_epoch,
  input  logic [SAMPLE_BITS-1:0]  corr_i,
  input  logic [SAMPLE_BITS-1:0]  corr_q,
  input  logic [CHANNEL_BITS-1:0] corr_channel,
  input  logic [TAP_BITS-1:0]     corr_tap,

  // readout
  output logic                    rd_valid,
  output logic                    rd_last,
  output logic [2*SUM_BITS-1:0]   rd_data,
  input  logic                    rd_ready,

  // register port
  input  logic                    clk_reg,
  input  logic                    rst_reg_n,
  input  logic                    reg_req,
  input  logic                    reg_write,
  input  logic [15:0]             reg_addr,
  input  logic [31:0]             reg_wdata,
  output logic                    reg_ack,
  output logic [31:0]             reg_rdata,

  // test
  input  logic                    scan_en,
  input  logic                    scan_mode,
  input  logic [8:0]              scan_in,
  output logic [8:0]              scan_out
);

  localparam int TOTAL_CHANNELS = PARTITIONS * CHANNELS;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_n;
  logic reg_rst_n;

  cie_reset_sync u_core_reset (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_rst_n)
  );

  cie_reset_sync u_reg_reset (
    .clk        (clk_reg),
    .rst_n      (rst_reg_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (reg_rst_n)
  );

  // ==========================================================================
  // Register port
  // ==========================================================================

  logic        request_level;
  logic        held_write;
  logic [15:0] held_address;
  logic [31:0] held_write_data;
  logic        ack_level;
  logic [31:0] held_read_data;
  logic        access_request;
  logic        access_done;
  logic [31:0] access_read_data;

  cie_regport_reg u_regport_reg (
    .clk             (clk_reg),
    .rst_n           (reg_rst_n),
    .rst_core_n      (rst_core_n),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .request_level   (request_level),
    .held_write      (held_write),
    .held_address    (held_address),
    .held_write_data (held_write_data),
    .ack_level       (ack_level),
    .core_read_data  (held_read_data)
  );

  cie_regport_core u_regport_core (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .request_level    (request_level),
    .ack_level        (ack_level),
    .held_read_data   (held_read_data),
    .access_request   (access_request),
    .access_done      (access_done),
    .access_read_data (access_read_data)
  );

  // ==========================================================================
  // Register map
  // ==========================================================================

  logic                               nav_request;
  logic                               nav_write;
  logic [7:0]                         nav_address;
  logic [31:0]                        nav_write_data;
  logic                               nav_grant;
  logic [31:0]                        nav_read_data;
  logic                               command_start;
  logic                               command_abort;
  logic                               command_finish;
  logic [15:0]                        epochs;
  logic [10:0]                        samples_per_epoch;
  logic [31:0]                        spacing;
  logic [31:0]                        drift;
  logic                               parameter_write;
  logic [PARTITIONS-1:0][31:0]        group_read_word;
  logic [2:0]                         state_code;
  logic                               abort_mark;
  logic                               load_enter;
  logic                               epoch_short;
  logic                               finish_short;
  logic                               ingress_drop;

  logic [PARTITIONS-1:0]                  dist_valid;
  logic [PARTITIONS-1:0]                  dist_marker;
  logic [PARTITIONS-1:0]                  dist_last;
  logic [PARTITIONS-1:0]                  dist_bit;
  logic [PARTITIONS-1:0][LOCAL_BITS-1:0]  dist_channel;
  logic [PARTITIONS-1:0][TAP_BITS-1:0]    dist_tap;
  logic [PARTITIONS-1:0][SAMPLE_BITS-1:0] dist_i;
  logic [PARTITIONS-1:0][SAMPLE_BITS-1:0] dist_q;

  logic [PARTITIONS-1:0]                  busy;
  logic [PARTITIONS-1:0]                  ev_drop;
  logic [PARTITIONS-1:0]                  ev_saturate;
  logic [PARTITIONS-1:0]                  ev_missed;
  logic [PARTITIONS-1:0]                  ev_epoch_done;
  logic [PARTITIONS-1:0]                  cmd_clear;
  logic [PARTITIONS-1:0]                  cmd_start;
  logic [PARTITIONS-1:0]                  cfg_valid;
  logic [PARTITIONS-1:0][3:0]             cfg_addr;
  logic [PARTITIONS-1:0][31:0]            cfg_data;
  logic [PARTITIONS-1:0]                  drain_credit;
  logic [PARTITIONS-1:0]                  drain_valid;
  logic [PARTITIONS-1:0][2*SUM_BITS-1:0]  drain_data;

  cie_registers u_registers (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .access_request    (access_request),
    .held_write        (held_write),
    .held_address      (held_address),
    .held_write_data   (held_write_data),
    .access_done       (access_done),
    .access_read_data  (access_read_data),
    .nav_request       (nav_request),
    .nav_write         (nav_write),
    .nav_address       (nav_address),
    .nav_write_data    (nav_write_data),
    .nav_grant         (nav_grant),
    .nav_read_data     (nav_read_data),
    .command_start     (command_start),
    .command_abort     (command_abort),
    .command_finish    (command_finish),
    .epochs            (epochs),
    .samples_per_epoch (samples_per_epoch),
    .spacing           (spacing),
    .drift             (drift),
    .parameter_write   (parameter_write),
    .group_read_word   (group_read_word),
    .state             (state_code),
    .abort_mark        (abort_mark),
    .load_enter        (load_enter),
    .epoch_short       (epoch_short),
    .finish_short      (finish_short),
    .ingress_drop      (ingress_drop),
    .closing_sent      (dist_last),
    .ev_drop           (ev_drop),
    .ev_saturate       (ev_saturate),
    .ev_missed         (ev_missed),
    .ev_epoch_done     (ev_epoch_done)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic armed;
  logic running;
  logic run_start;
  logic integration_end;
  logic in_flight;
  logic nav_loading;
  logic draining;
  logic last_taken;
  load_phase_t           load_phase;
  logic [LOCAL_BITS-1:0] load_local;

  cie_sequencer u_sequencer (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .command_start   (command_start),
    .command_abort   (command_abort),
    .command_finish  (command_finish),
    .run_start       (run_start),
    .integration_end (integration_end),
    .in_flight       (in_flight),
    .busy            (busy),
    .cmd_clear       (cmd_clear),
    .cmd_start       (cmd_start),
    .cfg_valid       (cfg_valid),
    .cfg_addr        (cfg_addr),
    .load_phase      (load_phase),
    .load_local      (load_local),
    .nav_loading     (nav_loading),
    .draining        (draining),
    .last_taken      (last_taken),
    .state_code      (state_code),
    .armed           (armed),
    .running         (running),
    .abort_mark      (abort_mark),
    .load_enter      (load_enter),
    .finish_short    (finish_short)
  );

  // ==========================================================================
  // Ingress and navigation bits
  // ==========================================================================

  logic [CHANNEL_BITS-1:0] lookup_channel;
  logic                    epoch_step;
  logic [PARTITIONS-1:0]   lookup_bit;

  cie_ingress u_ingress (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .corr_valid        (corr_valid),
    .corr_epoch        (corr_epoch),
    .corr_i            (corr_i),
    .corr_q            (corr_q),
    .corr_channel      (corr_channel),
    .corr_tap          (corr_tap),
    .armed             (armed),
    .running           (running),
    .load_enter        (load_enter),
    .epochs            (epochs),
    .samples_per_epoch (samples_per_epoch),
    .run_start         (run_start),
    .integration_end   (integration_end),
    .in_flight         (in_flight),
    .lookup_channel    (lookup_channel),
    .epoch_step        (epoch_step),
    .lookup_bit        (lookup_bit),
    .epoch_short       (epoch_short),
    .drop              (ingress_drop),
    .dist_valid        (dist_valid),
    .dist_marker       (dist_marker),
    .dist_last         (dist_last),
    .dist_bit          (dist_bit),
    .dist_channel      (dist_channel),
    .dist_tap          (dist_tap),
    .dist_i            (dist_i),
    .dist_q            (dist_q)
  );

  logic                                  load_reading;
  logic [LOCAL_BITS-1:0]                 load_channel_local;
  access_kind_t                          access_kind;
  logic [CHANNEL_BITS-1:0]               access_channel;
  logic [PARTITIONS-1:0]                 offer_valid;
  logic [PARTITIONS-1:0][LOCAL_BITS-1:0] offer_local;
  logic [PARTITIONS-1:0][7:0]            offer_pointer;
  logic [PARTITIONS-1:0][4:0]            offer_shift;
  access_kind_t                          landing_kind;
  logic [CHANNEL_BITS-1:0]               landing_channel;
  logic [4:0]                            landing_shift;
  logic [31:0]                           landing_word;

  cie_navbits u_navbits (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .load_start         (load_enter),
    .loading            (nav_loading),
    .nav_request        (nav_request),
    .nav_write          (nav_write),
    .nav_address        (nav_address),
    .nav_write_data     (nav_write_data),
    .nav_grant          (nav_grant),
    .nav_read_data      (nav_read_data),
    .load_reading       (load_reading),
    .load_channel_local (load_channel_local),
    .access_kind        (access_kind),
    .access_channel     (access_channel),
    .offer_valid        (offer_valid),
    .offer_local        (offer_local),
    .offer_pointer      (offer_pointer),
    .offer_shift        (offer_shift),
    .landing_kind       (landing_kind),
    .landing_channel    (landing_channel),
    .landing_shift      (landing_shift),
    .landing_word       (landing_word)
  );

  // ==========================================================================
  // Channel groups
  // ==========================================================================

  // Group g holds the channels of partition g and gives the nav bit of
  // that partition's samples.

  cie_channels #(.GROUP(0)) u_channels_0 (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .parameter_write    (parameter_write),
    .parameter_address  (held_address[7:0]),
    .write_data         (held_write_data),
    .read_word          (group_read_word[0]),
    .load_phase         (load_phase),
    .load_local         (load_local),
    .drift              (drift),
    .spacing            (spacing),
    .cfg_data           (cfg_data[0]),
    .load_start         (load_enter),
    .load_reading       (load_reading),
    .load_channel_local (load_channel_local),
    .access_kind        (access_kind),
    .access_channel     (access_channel),
    .offer_valid        (offer_valid[0]),
    .offer_local        (offer_local[0]),
    .offer_pointer      (offer_pointer[0]),
    .offer_shift        (offer_shift[0]),
    .landing_kind       (landing_kind),
    .landing_channel    (landing_channel),
    .landing_shift      (landing_shift),
    .landing_word       (landing_word),
    .epoch_step         (epoch_step),
    .lookup_local       (lookup_channel[CHANNEL_BITS-1:2]),
    .lookup_bit         (lookup_bit[0])
  );

  cie_channels #(.GROUP(1)) u_channels_1 (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .parameter_write    (parameter_write),
    .parameter_address  (held_address[7:0]),
    .write_data         (held_write_data),
    .read_word          (group_read_word[1]),
    .load_phase         (load_phase),
    .load_local         (load_local),
    .drift              (drift),
    .spacing            (spacing),
    .cfg_data           (cfg_data[1]),
    .load_start         (load_enter),
    .load_reading       (load_reading),
    .load_channel_local (load_channel_local),
    .access_kind        (access_kind),
    .access_channel     (access_channel),
    .offer_valid        (offer_valid[1]),
    .offer_local        (offer_local[1]),
    .offer_pointer      (offer_pointer[1]),
    .offer_shift        (offer_shift[1]),
    .landing_kind       (landing_kind),
    .landing_channel    (landing_channel),
    .landing_shift      (landing_shift),
    .landing_word       (landing_word),
    .epoch_step         (epoch_step),
    .lookup_local       (lookup_channel[CHANNEL_BITS-1:2]),
    .lookup_bit         (lookup_bit[1])
  );

  cie_channels #(.GROUP(2)) u_channels_2 (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .parameter_write    (parameter_write),
    .parameter_address  (held_address[7:0]),
    .write_data         (held_write_data),
    .read_word          (group_read_word[2]),
    .load_phase         (load_phase),
    .load_local         (load_local),
    .drift              (drift),
    .spacing            (spacing),
    .cfg_data           (cfg_data[2]),
    .load_start         (load_enter),
    .load_reading       (load_reading),
    .load_channel_local (load_channel_local),
    .access_kind        (access_kind),
    .access_channel     (access_channel),
    .offer_valid        (offer_valid[2]),
    .offer_local        (offer_local[2]),
    .offer_pointer      (offer_pointer[2]),
    .offer_shift        (offer_shift[2]),
    .landing_kind       (landing_kind),
    .landing_channel    (landing_channel),
    .landing_shift      (landing_shift),
    .landing_word       (landing_word),
    .epoch_step         (epoch_step),
    .lookup_local       (lookup_channel[CHANNEL_BITS-1:2]),
    .lookup_bit         (lookup_bit[2])
  );

  cie_channels #(.GROUP(3)) u_channels_3 (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .parameter_write    (parameter_write),
    .parameter_address  (held_address[7:0]),
    .write_data         (held_write_data),
    .read_word          (group_read_word[3]),
    .load_phase         (load_phase),
    .load_local         (load_local),
    .drift              (drift),
    .spacing            (spacing),
    .cfg_data           (cfg_data[3]),
    .load_start         (load_enter),
    .load_reading       (load_reading),
    .load_channel_local (load_channel_local),
    .access_kind        (access_kind),
    .access_channel     (access_channel),
    .offer_valid        (offer_valid[3]),
    .offer_local        (offer_local[3]),
    .offer_pointer      (offer_pointer[3]),
    .offer_shift        (offer_shift[3]),
    .landing_kind       (landing_kind),
    .landing_channel    (landing_channel),
    .landing_shift      (landing_shift),
    .landing_word       (landing_word),
    .epoch_step         (epoch_step),
    .lookup_local       (lookup_channel[CHANNEL_BITS-1:2]),
    .lookup_bit         (lookup_bit[3])
  );

  // ==========================================================================
  // Readout
  // ==========================================================================

  cie_readout u_readout (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .draining     (draining),
    .last_taken   (last_taken),
    .drain_valid  (drain_valid),
    .drain_data   (drain_data),
    .drain_credit (drain_credit),
    .rd_valid     (rd_valid),
    .rd_data      (rd_data),
    .rd_last      (rd_last),
    .rd_ready     (rd_ready)
  );

  // ==========================================================================
  // Partitions
  // ==========================================================================

  // Partition p carries scan chains 2p and 2p+1. The layout flow puts the
  // top's own segments in front of them and builds chain 8 on clk_reg.
  cie_partition u_partition_0 (
    .clk_core      (clk_core),
    .rst_core_n    (core_rst_n),
    .in_valid      (dist_valid[0]),
    .in_marker     (dist_marker[0]),
    .in_last       (dist_last[0]),
    .in_bit        (dist_bit[0]),
    .in_channel    (dist_channel[0]),
    .in_tap        (dist_tap[0]),
    .in_i          (dist_i[0]),
    .in_q          (dist_q[0]),
    .cfg_valid     (cfg_valid[0]),
    .cfg_addr      (cfg_addr[0]),
    .cfg_data      (cfg_data[0]),
    .cmd_clear     (cmd_clear[0]),
    .cmd_start     (cmd_start[0]),
    .drain_credit  (drain_credit[0]),
    .busy          (busy[0]),
    .ev_drop       (ev_drop[0]),
    .ev_saturate   (ev_saturate[0]),
    .ev_missed     (ev_missed[0]),
    .ev_epoch_done (ev_epoch_done[0]),
    .drain_valid   (drain_valid[0]),
    .drain_data    (drain_data[0]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[1:0]),
    .scan_out      (scan_out[1:0])
  );

  cie_partition u_partition_1 (
    .clk_core      (clk_core),
    .rst_core_n    (core_rst_n),
    .in_valid      (dist_valid[1]),
    .in_marker     (dist_marker[1]),
    .in_last       (dist_last[1]),
    .in_bit        (dist_bit[1]),
    .in_channel    (dist_channel[1]),
    .in_tap        (dist_tap[1]),
    .in_i          (dist_i[1]),
    .in_q          (dist_q[1]),
    .cfg_valid     (cfg_valid[1]),
    .cfg_addr      (cfg_addr[1]),
    .cfg_data      (cfg_data[1]),
    .cmd_clear     (cmd_clear[1]),
    .cmd_start     (cmd_start[1]),
    .drain_credit  (drain_credit[1]),
    .busy          (busy[1]),
    .ev_drop       (ev_drop[1]),
    .ev_saturate   (ev_saturate[1]),
    .ev_missed     (ev_missed[1]),
    .ev_epoch_done (ev_epoch_done[1]),
    .drain_valid   (drain_valid[1]),
    .drain_data    (drain_data[1]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[3:2]),
    .scan_out      (scan_out[3:2])
  );

  cie_partition u_partition_2 (
    .clk_core      (clk_core),
    .rst_core_n    (core_rst_n),
    .in_valid      (dist_valid[2]),
    .in_marker     (dist_marker[2]),
    .in_last       (dist_last[2]),
    .in_bit        (dist_bit[2]),
    .in_channel    (dist_channel[2]),
    .in_tap        (dist_tap[2]),
    .in_i          (dist_i[2]),
    .in_q          (dist_q[2]),
    .cfg_valid     (cfg_valid[2]),
    .cfg_addr      (cfg_addr[2]),
    .cfg_data      (cfg_data[2]),
    .cmd_clear     (cmd_clear[2]),
    .cmd_start     (cmd_start[2]),
    .drain_credit  (drain_credit[2]),
    .busy          (busy[2]),
    .ev_drop       (ev_drop[2]),
    .ev_saturate   (ev_saturate[2]),
    .ev_missed     (ev_missed[2]),
    .ev_epoch_done (ev_epoch_done[2]),
    .drain_valid   (drain_valid[2]),
    .drain_data    (drain_data[2]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[5:4]),
    .scan_out      (scan_out[5:4])
  );

  cie_partition u_partition_3 (
    .clk_core      (clk_core),
    .rst_core_n    (core_rst_n),
    .in_valid      (dist_valid[3]),
    .in_marker     (dist_marker[3]),
    .in_last       (dist_last[3]),
    .in_bit        (dist_bit[3]),
    .in_channel    (dist_channel[3]),
    .in_tap        (dist_tap[3]),
    .in_i          (dist_i[3]),
    .in_q          (dist_q[3]),
    .cfg_valid     (cfg_valid[3]),
    .cfg_addr      (cfg_addr[3]),
    .cfg_data      (cfg_data[3]),
    .cmd_clear     (cmd_clear[3]),
    .cmd_start     (cmd_start[3]),
    .drain_credit  (drain_credit[3]),
    .busy          (busy[3]),
    .ev_drop       (ev_drop[3]),
    .ev_saturate   (ev_saturate[3]),
    .ev_missed     (ev_missed[3]),
    .ev_epoch_done (ev_epoch_done[3]),
    .drain_valid   (drain_valid[3]),
    .drain_data    (drain_data[3]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[7:6]),
    .scan_out      (scan_out[7:6])
  );

  logic unused_scan_in;

  assign unused_scan_in = scan_in[8];
  assign scan_out[8]    = 1'b0;

endmodule
