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
eco_revision_bit_high 0
