# ============================================================================
# antennas.tcl
# Antenna repair on the global routes
# ============================================================================

# The margin keeps each net below the allowed ratio, so that the detailed
# routes, which differ from the guides, still pass.
repair_antennas $::env(ANTENNA_DIODE) -iterations 5 -ratio_margin $::env(ANTENNA_MARGIN)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
