# ============================================================================
# scan_stitch.tcl
# Partition scan chains by location
# ============================================================================

source [file join $::env(FLOW_COMMON) scan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Two clk_core chains of equal length, chain 0 in the south half of the
# band and chain 1 in the north half. Both start and end on the west edge,
# next to their scan pins, and each ends on a flop with a reset.
set flops {}
foreach inst [scan_flops] {
  lappend flops [list $inst [lindex [inst_center $inst] 1]]
}
set flops [lsort -integer -index 1 $flops]
set half [expr {[llength $flops] / 2}]
set groups [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]]

set column_width [expr {60 * $dbu}]
for {set chain 0} {$chain < 2} {incr chain} {
  set members {}
  foreach entry [lindex $groups $chain] {
    lappend members [lindex $entry 0]
  }
  set order [settle_end [serpentine $members $column_width]]
  set last_net [stitch_segment [port_net "scan_in\[$chain\]"] $order]
  drive_port "scan_out\[$chain\]" $last_net
  report_chain $chain $order
}

global_connect

# ----------------------------------------------------------------------------
# Spare logic
# ----------------------------------------------------------------------------

source [file join $::env(FLOW_COMMON) spares.tcl]
place_spare_logic
