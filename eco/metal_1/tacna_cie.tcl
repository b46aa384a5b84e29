# ============================================================================
# tacna_cie.tcl
# Input drops counted in RUN, and metal revision 1
# ============================================================================

# Synthesis names the nets, so each is given here with what it carries in
# release 1.3's netlist. Flattened names keep their escapes in the database.
set cluster     spare_west_c1_r09
set drop_driver _12657_

# The drop register's D is !A & B_N on its driver, 204 um from the
# register, with A the acceptance (accept) and B_N the input register's
# valid. A takes accept | !running, so that the long D net keeps its
# driver and the spare gates stand beside the driver.
set accept      net11792
# !(state == RUN), the sequencer's decode
set not_running _00514_

# ----------------------------------------------------------------------------
# Drop gating
# ----------------------------------------------------------------------------
eco_create_net eco_accept_or_idle_n
eco_create_net eco_accept_or_idle
eco_connect ${cluster}_nor2_0 A $accept
eco_connect ${cluster}_nor2_0 B $not_running
eco_connect ${cluster}_nor2_0 Y eco_accept_or_idle_n
eco_connect ${cluster}_inv_0  A eco_accept_or_idle_n
eco_connect ${cluster}_inv_0  Y eco_accept_or_idle
eco_connect $drop_driver A eco_accept_or_idle

# ----------------------------------------------------------------------------
# REVISION bit 0 to its high tie
# ----------------------------------------------------------------------------
# The low tie takes over the high tie's open net, so that each tie keeps a
# net of its own as synthesis leaves them.
set bit_net  {u_registers\/revision\[0\]}
set high     {u_registers\/u_revision\/g_bit\[0\].u_high}
set low      {u_registers\/u_revision\/g_bit\[0\].u_low}
set open_net [[[eco_find_instance $high] findITerm L_HI] getNet]

eco_connect $low  L_LO ""
eco_connect $high L_HI $bit_net
eco_connect $low  L_LO [$open_net getName]
