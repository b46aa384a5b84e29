# ============================================================================
# pdn.tcl
# Partition power grid with strip macro grid
# ============================================================================

source [file join $::env(FLOW_COMMON) supply.tcl]

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The rails reach TopMetal1 through via stacks. Metal5 straps in the band
# would run parallel to the rails and join nothing, and the grid generator
# dropped the rail vias beside them (PDN-0179), so Metal5 carries supply
# only over the strips. The TopMetal1 straps are the partition's supply
# pins.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 3.6 -spacing 4.0 -pitch 50.16 -offset 12.0 -extend_to_boundary
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------------
# Strip grid
# ----------------------------------------------------------------------------

# The periphery supply of a strip reaches 47 um from its pin edge, so a
# strap lands on it every 30 um.
sram_grid strip_grid RM_IHPSG13_2P_512x32_c2_bm_bist 30.0
