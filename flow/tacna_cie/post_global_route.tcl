# ============================================================================
# post_global_route.tcl
# Slew repair on the scan_mode net, then antennas
# ============================================================================

# The flow's constraints hold scan_mode at 0, so its net to the partitions
# carries no transition and no repair looks at its slew. Timing repair
# after the global route had sized its 2 mm driver down to sg13g2_inv_1,
# which sign-off read at 1.35 ns against the limit of 1.0 ns (runs
# back_top_66 and back_top_67). The case is lifted while the slew is
# repaired once more, on the nets that the repair changes.
unset_case_analysis [get_ports scan_mode]
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN)
global_route -end_incremental
set_case_analysis 0 [get_ports scan_mode]

source [file join $::env(FLOW_COMMON) antennas.tcl]
