# ============================================================================
# scan_cells.tcl
# Flip-flop to scan flip-flop map
# ============================================================================

# Each plain flip-flop and its scan twin. The twin keeps every pin of the
# plain cell and adds SCD and SCE.
set ::scan_twin {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
