# ============================================================================
# pre_cts.tcl
# Scan enable tree and spare flops before the clock tree
# ============================================================================

source [file join $::env(FLOW_COMMON) scan_enable.tcl]

# Spare flops as sinks of the tree
source [file join $::env(FLOW_COMMON) spare_flops.tcl]
place_spare_flops
