# ============================================================================
# pdn.tcl
# Top power grid over columns, partitions and nav-bit SRAM
# ============================================================================

source [file join $::env(FLOW_COMMON) supply.tcl]

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Rails and TopMetal1 straps serve the columns; the partitions block
# TopMetal1, so those straps stop at their edges, and they stay inside the
# core so that no supply pin lands on TopMetal1. TopMetal2 runs east-west
# over the whole die and carries the top's supply pins.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 3.6 -spacing 4.0 -pitch 50.16 -offset 12.0
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 5.0 -spacing 5.0 -pitch 60.0 -offset 15.0 -extend_to_boundary
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Partition grid
# ----------------------------------------------------------------------------

# The partitions' supply pins are their TopMetal1 straps, joined to the
# TopMetal2 straps where they cross.
define_pdn_grid -name partition_grid -macro -cells cie_partition -voltage_domains CORE \
  -halo {0 0 0 0} -grid_over_boundary
add_pdn_connect -grid partition_grid -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Nav-bit SRAM grid
# ----------------------------------------------------------------------------

# The periphery supply of the nav-bit SRAM reaches 38 um from its pin
# edge, so a strap lands on it every 20 um.
sram_grid memory_grid RM_IHPSG13_1P_256x32_c2_bm_bist 20.0
