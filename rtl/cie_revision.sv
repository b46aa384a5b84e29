// ============================================================================
// cie_revision.sv
// Revision number held in tie cells
// ============================================================================

module cie_revision
  import cie_pkg::*;
(
  output logic [23:0] revision
);

  // Both ties of a bit are placed whatever its value, so a metal-only change
  // can move the bit's net to the other tie. The unused output stays open.
  for (genvar b = 0; b < 24; b++) begin : g_bit
    logic high;
    logic low;

    sg13g2_tiehi u_high (
      .L_HI (high)
    );

    sg13g2_tielo u_low (
      .L_LO (low)
    );

    assign revision[b] = REVISION[b] ? high : low;
  end

endmodule
