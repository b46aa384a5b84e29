# ============================================================================
# pre_cts.tcl
# Region groups, partition output buffers, clock gates, scan enable and
# reset trees before the clock tree
# ============================================================================

source [file join [file dirname [info script]] regions.tcl]
release_group_regions
source [file join [file dirname [info script]] partition_outputs.tcl]

# Clock gates beside their registers, ahead of the scan enable tree that
# reaches their test enables
source [file join $::env(FLOW_COMMON) clock_gates.tcl]
place_clock_gates

source [file join $::env(FLOW_COMMON) scan_enable.tcl]
source [file join [file dirname [info script]] reset_tree.tcl]

# Spare flops as sinks of the tree
source [file join $::env(FLOW_COMMON) spare_flops.tcl]
place_spare_flops
