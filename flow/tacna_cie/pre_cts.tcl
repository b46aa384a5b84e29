# ============================================================================
# pre_cts.tcl
# Region groups, partition output buffers, scan enable and reset trees
# before the clock tree
# ============================================================================

source [file join [file dirname [info script]] regions.tcl]
release_group_regions
source [file join [file dirname [info script]] partition_outputs.tcl]
source [file join $::env(FLOW_COMMON) scan_enable.tcl]
source [file join [file dirname [info script]] reset_tree.tcl]

# Spare flops as sinks of the tree
source [file join $::env(FLOW_COMMON) spare_flops.tcl]
place_spare_flops
