# ============================================================================
# scan_stitch.tcl
# Top scan segments and partition chains by location
# ============================================================================

source [file join $::env(FLOW_COMMON) scan.tcl]
source [file join $::env(FLOW_COMMON) query.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set column_width [expr {60 * $dbu}]

# ----------------------------------------------------------------------------
# Flops by clock
# ----------------------------------------------------------------------------

set core_flops {}
set register_flops {}
foreach inst [scan_flops] {
  switch [clock_root $inst] {
    clk_core { lappend core_flops [list $inst [lindex [inst_center $inst] 1]] }
    clk_reg  { lappend register_flops $inst }
    default  { utl::error FLW 906 "[$inst getName] has no clock port behind it." }
  }
}

# ----------------------------------------------------------------------------
# Chains 0 to 7: a top segment, then a partition chain
# ----------------------------------------------------------------------------

# The scan inputs got their port buffers at the floorplan, when they still
# drove the partitions. A chain starts behind that buffer, since a flop on
# the port's own net fails the port-buffer rule where no repair buffer
# happens to come between.
proc chain_source {port_name} {
  set net [port_net $port_name]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set output [$inst findITerm X]
      set buffered [$output getNet]
      if {$buffered eq "NULL"} {
        set buffered [odb::dbNet_create [ord::get_db_block] "${port_name}__buffered"]
        $output connect $buffered
      }
      return $buffered
    }
  }
  return $net
}

# Chain 2p+j feeds scan_in[j] of u_partition_p. The clk_core flops are cut
# into eight bands from south to north, so each segment ends beside the
# partition that it feeds. A segment takes its east-column flops first and
# ends in the west column, next to the partition's scan pins.
set core_flops [lsort -integer -index 1 $core_flops]
set count [llength $core_flops]
set partition_x [[[find_instance cie_partition u_partition_0] getBBox] xMin]

set bands {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend bands [lrange $core_flops [expr {$chain * $count / 8}] [expr {($chain + 1) * $count / 8 - 1}]]
}

# A segment must end on a flop with a reset. The nav-bit words have none,
# and where they fill a whole band, the band takes the nearest flop with a
# reset from the band below.
proc can_end {entry} {
  set inst [lindex $entry 0]
  return [expr {[has_reset $inst] && ![is_first_sync_stage $inst]}]
}
proc band_can_end {band} {
  foreach entry $band {
    if {[can_end $entry]} {
      return 1
    }
  }
  return 0
}
for {set chain 1} {$chain < 8} {incr chain} {
  if {[band_can_end [lindex $bands $chain]]} {
    continue
  }
  set below [lindex $bands [expr {$chain - 1}]]
  for {set index [expr {[llength $below] - 1}]} {$index >= 0} {incr index -1} {
    if {[can_end [lindex $below $index]]} {
      break
    }
  }
  if {$index < 0} {
    utl::error FLW 909 "Scan bands $chain and [expr {$chain - 1}] hold no flop with a reset."
  }
  lset bands $chain [linsert [lindex $bands $chain] 0 [lindex $below $index]]
  lset bands [expr {$chain - 1}] [lreplace $below $index $index]
}

for {set chain 0} {$chain < 8} {incr chain} {
  set west {}
  set east {}
  foreach entry [lindex $bands $chain] {
    set inst [lindex $entry 0]
    if {[lindex [inst_center $inst] 0] > $partition_x} {
      lappend east $inst
    } else {
      lappend west $inst
    }
  }
  set order [settle_end [concat [serpentine $east $column_width] [serpentine $west $column_width]]]
  set segment_net [stitch_segment [chain_source "scan_in\[$chain\]"] $order]

  set partition [find_instance cie_partition u_partition_[expr {$chain / 2}]]
  set bit [expr {$chain % 2}]
  set partition_input [$partition findITerm "scan_in\[$bit\]"]
  detach_iterm $partition_input
  $partition_input connect $segment_net

  set partition_output [$partition findITerm "scan_out\[$bit\]"]
  set chain_net [$partition_output getNet]
  if {$chain_net eq "NULL"} {
    set chain_net [odb::dbNet_create $block "[$partition getName]__scan_out_$bit"]
    $partition_output connect $chain_net
  }
  drive_port "scan_out\[$chain\]" $chain_net
  report_chain $chain $order
}

# ----------------------------------------------------------------------------
# Chain 8: clk_reg
# ----------------------------------------------------------------------------

# Without the end rule this chain ended on u_regport_reg/held_address[2],
# which has no reset, and scan_out[8] was unknown after reset.
set order [settle_end [serpentine $register_flops $column_width]]
drive_port "scan_out\[8\]" [stitch_segment [chain_source "scan_in\[8\]"] $order]
report_chain 8 $order

# ----------------------------------------------------------------------------
# Spare logic
# ----------------------------------------------------------------------------

source [file join $::env(FLOW_COMMON) spares.tcl]
place_spare_logic

global_connect

# ----------------------------------------------------------------------------
# REVISION ties
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] revision.tcl]
pair_revision_ties
