# ============================================================================
# pre_cts.tcl
# Clock gates, scan enable tree and spare flops before the clock tree
# ============================================================================

# Clock gates beside their registers, ahead of the scan enable tree that
# reaches their test enables
source [file join $::env(FLOW_COMMON) clock_gates.tcl]
place_clock_gates

source [file join $::env(FLOW_COMMON) scan_enable.tcl]

# Spare flops as sinks of the tree
source [file join $::env(FLOW_COMMON) spare_flops.tcl]
place_spare_flops
