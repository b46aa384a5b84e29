# ============================================================================
# edit.tcl
# Metal revision 0 to 1 by the ties of bit 0
# ============================================================================

# Bit 0 takes the high tie's output, and the low tie takes over the high
# tie's open net, so that each tie keeps a net of its own as synthesis
# leaves them. Flattened names keep their escapes in the database.
set bit_net  {u_registers\/revision\[0\]}
set high     {u_registers\/u_revision\/g_bit\[0\].u_high}
set low      {u_registers\/u_revision\/g_bit\[0\].u_low}
set open_net [[[eco_find_instance $high] findITerm L_HI] getNet]

eco_connect $low L_LO ""
eco_connect $high L_HI $bit_net
eco_connect $low L_LO [$open_net getName]
