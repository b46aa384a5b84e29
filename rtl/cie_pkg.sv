// ============================================================================
// cie_pkg.sv
// Sizing constants shared by both levels
// ============================================================================

package cie_pkg;

  // channels per partition, 3 to 5
  localparam int CHANNELS = 5;

  localparam int PARTITIONS = 4;
  localparam int CELLS = 1024;
  localparam int HYPOTHESES = 4;
  localparam int TAPS = CELLS / (HYPOTHESES * CHANNELS);
  localparam int SAMPLES_PER_EPOCH = PARTITIONS * CHANNELS * TAPS;

  // port widths
  localparam int CHANNEL_BITS = $clog2(PARTITIONS * CHANNELS);
  localparam int LOCAL_BITS = $clog2(CHANNELS);
  localparam int TAP_BITS = $clog2(TAPS);
  localparam int SAMPLE_BITS = 12;
  localparam int SUM_BITS = 32;
  localparam int INCREMENT_BITS = 18;

  // base release major and minor, metal revision
  localparam logic [23:0] REVISION = 24'h01_06_00;

  // parameter load phases and nav-bit memory accesses
  typedef enum logic [1:0] {
    PHASE_FREQUENCY,
    PHASE_RATE,
    PHASE_SPACING,
    PHASE_DONE
  } load_phase_t;

  typedef enum logic [1:0] {
    KIND_NONE,
    KIND_CURRENT,
    KIND_NEXT
  } access_kind_t;

endpackage
