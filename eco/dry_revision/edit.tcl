# ============================================================================
# edit.tcl
# Metal revision 0 to 1 by the ties of bit 0
# ============================================================================

eco_revision_bit_high 0
