# ============================================================================
# pre_cts.tcl
# Region groups and scan enable tree before the clock tree
# ============================================================================

source [file join [file dirname [info script]] regions.tcl]
source [file join $::env(FLOW_COMMON) scan_enable.tcl]
