// ============================================================================
// cie_sequencer.sv
// Integration state machine and partition commands
// ============================================================================

module cie_sequencer
  import cie_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  // commands from the register map
  input  logic                                 command_start,
  input  logic                                 command_abort,
  input  logic                                 command_finish,

  // ingress
  input  logic                                 run_start,
  input  logic                                 integration_end,
  input  logic                                 in_flight,

  // partitions
  input  logic [PARTITIONS-1:0]                busy,
  output logic [PARTITIONS-1:0]                cmd_clear,
  output logic [PARTITIONS-1:0]                cmd_start,
  output logic [PARTITIONS-1:0]                cfg_valid,
  output logic [PARTITIONS-1:0][3:0]           cfg_addr,
  output load_phase_t                          load_phase,
  output logic [LOCAL_BITS-1:0]                load_local,

  // nav-bit load and readout
  input  logic                                 nav_loading,
  output logic                                 draining,
  input  logic                                 last_taken,

  // status
  output logic [2:0]                           state_code,
  output logic                                 armed,
  output logic                                 running,
  output logic                                 abort_mark,
  output logic                                 load_enter,
  output logic                                 finish_short
);

  typedef enum logic [2:0] {
    CLEAR = 3'd0,
    IDLE  = 3'd1,
    LOAD  = 3'd2,
    ARMED = 3'd3,
    RUN   = 3'd4,
    FLUSH = 3'd5,
    DRAIN = 3'd6
  } state_t;

  localparam logic [3:0] RATE_BASE    = 4'd8;
  localparam logic [3:0] SPACING_ADDR = 4'd15;

  // A clear shows in busy_seen two edges after cmd_clear. Four allow for one
  // more register in the partition.
  localparam logic [2:0] CLEAR_GUARD = 3'd4;

  state_t state;
  state_t state_next;

  // ==========================================================================
  // Partition status
  // ==========================================================================

  logic [PARTITIONS-1:0] busy_seen;
  logic                  in_flight_seen;
  logic                  partitions_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_seen      <= '0;
      in_flight_seen <= 1'b0;
    end else begin
      busy_seen      <= busy;
      in_flight_seen <= in_flight;
    end
  end

  assign partitions_idle = busy_seen == '0;

  // ==========================================================================
  // Clear
  // ==========================================================================

  logic       clear_sent;
  logic [2:0] clear_guard;
  logic       clear_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_sent  <= 1'b0;
      clear_guard <= '0;
    end else if (state != CLEAR) begin
      clear_sent  <= 1'b0;
    end else if (!clear_sent) begin
      clear_sent  <= 1'b1;
      clear_guard <= CLEAR_GUARD;
    end else if (clear_guard != '0) begin
      clear_guard <= clear_guard - 1'b1;
    end
  end

  assign clear_done = clear_sent && clear_guard == '0 && partitions_idle;

  // ==========================================================================
  // Parameter load
  // ==========================================================================

  load_phase_t              phase;
  logic                     load_emit;
  logic                     load_done;

  assign load_emit = state == LOAD && phase != PHASE_DONE;
  assign load_done = phase == PHASE_DONE && !nav_loading;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase      <= PHASE_DONE;
      load_local <= '0;
    end else if (load_enter) begin
      phase      <= PHASE_FREQUENCY;
      load_local <= '0;
    end else if (load_emit) begin
      if (phase == PHASE_SPACING) begin
        phase <= PHASE_DONE;
      end else if (load_local == LOCAL_BITS'(CHANNELS - 1)) begin
        phase      <= load_phase_t'(phase + 1'b1);
        load_local <= '0;
      end else begin
        load_local <= load_local + 1'b1;
      end
    end
  end

  // the channel groups form cfg_data from the same phase and local channel
  assign load_phase = phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      cfg_valid <= '0;
    else
      cfg_valid <= {PARTITIONS{load_emit}};
  end

  always_ff @(posedge clk) begin
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      case (phase)
        PHASE_FREQUENCY: cfg_addr[partition] <= 4'(load_local);
        PHASE_RATE:      cfg_addr[partition] <= RATE_BASE + 4'(load_local);
        default:         cfg_addr[partition] <= SPACING_ADDR;
      endcase
    end
  end

  // ==========================================================================
  // State machine
  // ==========================================================================

  logic stop;
  logic flush_done;

  assign stop       = command_abort | command_finish | integration_end;
  assign flush_done = !in_flight && !in_flight_seen && partitions_idle;

  always_comb begin
    state_next = state;
    case (state)
      CLEAR: begin
        if (clear_done)
          state_next = IDLE;
      end
      IDLE: begin
        if (command_start)
          state_next = LOAD;
      end
      LOAD: begin
        if (command_abort)
          state_next = FLUSH;
        else if (load_done)
          state_next = ARMED;
      end
      ARMED: begin
        if (stop)
          state_next = FLUSH;
        else if (run_start)
          state_next = RUN;
      end
      RUN: begin
        if (stop)
          state_next = FLUSH;
      end
      FLUSH: begin
        if (flush_done)
          state_next = abort_mark | command_abort ? CLEAR : DRAIN;
      end
      DRAIN: begin
        if (last_taken)
          state_next = abort_mark | command_abort ? CLEAR : IDLE;
      end
      default: begin
        state_next = CLEAR;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= CLEAR;
      abort_mark <= 1'b0;
    end else begin
      state <= state_next;
      // IDLE and CLEAR ignore ABORT, and so does the mark.
      if (state_next == CLEAR)
        abort_mark <= 1'b0;
      else if (command_abort && state != IDLE && state != CLEAR)
        abort_mark <= 1'b1;
    end
  end

  // ==========================================================================
  // Commands and status
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_clear <= '0;
      cmd_start <= '0;
    end else begin
      cmd_clear <= {PARTITIONS{state == CLEAR && !clear_sent}};
      cmd_start <= {PARTITIONS{state == LOAD && state_next == ARMED}};
    end
  end

  assign state_code   = state;
  assign armed        = state == ARMED;
  assign running      = state == RUN;
  assign draining     = state == DRAIN;
  assign load_enter   = state == IDLE && command_start;
  assign finish_short = command_finish && (state == ARMED || state == RUN);

  abort_mark_set_by_abort : assert property (@(posedge clk) disable iff (!rst_n)
    $rose(abort_mark) |-> $past(command_abort) && !($past(state) inside {IDLE, CLEAR}));

endmodule
