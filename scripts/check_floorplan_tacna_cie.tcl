# ============================================================================
# check_floorplan_tacna_cie.tcl
# Partition column, side columns and nav-bit SRAM
# ============================================================================

# Sourced by check_floorplan.tcl. Widths and channels in um. The nav-bit
# SRAM fills the west column's south-west corner, pins facing north, and
# sets the column's width with the partition keep-out.
source [file join [file dirname [info script]] .. flow tacna_cie slices.tcl]

set channel_goal     40.0
set channel_limit    50.0
set west_column_goal 440.16
set east_column_goal 87.84
set column_slack     0.005

# ----------------------------------------------------------------------------
# Partition column
# ----------------------------------------------------------------------------

set partitions {}
for {set index 0} {$index < 4} {incr index} {
  set found [find_instances cie_partition u_partition_$index]
  judge [expr {[llength $found] == 1}] "partition u_partition_$index" "[llength $found] instances"
  if {[llength $found] == 1} {
    lappend partitions [lindex $found 0]
  }
}

if {[llength $partitions] == 4} {
  set first [[lindex $partitions 0] getBBox]
  set last [[lindex $partitions 3] getBBox]
  foreach inst $partitions {
    set box [$inst getBBox]
    judge [expr {[$inst getOrient] eq "R0" && [$box xMin] == [$first xMin]}] "column [plain_path $inst]" \
      [format "%s at x %.2f um, column at x %.2f um" [$inst getOrient] [um [$box xMin]] [um [$first xMin]]]
  }
  for {set index 1} {$index < 4} {incr index} {
    set below [[lindex $partitions [expr {$index - 1}]] getBBox]
    set above [[lindex $partitions $index] getBBox]
    set channel [um [expr {[$above yMin] - [$below yMax]}]]
    judge [expr {abs($channel - $channel_goal) <= 1.0 && $channel <= $channel_limit}] "channel below u_partition_$index" \
      [format "%.2f um, target %.0f um, limit %.0f um" $channel $channel_goal $channel_limit]
  }
  # The core height is whole rows, so the column may end up to a row short
  # of the core's north edge.
  judge [expr {abs([um [expr {[$first yMin] - [$core yMin]}]]) <= $flush_tolerance &&
               [$core yMax] >= [$last yMax] && [um [expr {[$core yMax] - [$last yMax]}]] <= 3.78}] "column ends" \
    [format "u_partition_0 %.2f um above the core bottom, u_partition_3 %.2f um below its top" \
      [um [expr {[$first yMin] - [$core yMin]}]] [um [expr {[$core yMax] - [$last yMax]}]]]

  set west_column [um [expr {[$first xMin] - [$core xMin]}]]
  set east_column [um [expr {[$core xMax] - [$first xMax]}]]
  judge [expr {abs($west_column - $west_column_goal) <= $column_slack}] "west column" \
    [format "%.2f um wide, target %.2f um" $west_column $west_column_goal]
  judge [expr {abs($east_column - $east_column_goal) <= $column_slack}] "east column" \
    [format "%.2f um wide, target %.2f um" $east_column $east_column_goal]

  # ----------------------------------------------------------------------------
  # Nav-bit SRAM and register port
  # ----------------------------------------------------------------------------

  set memory [find_instances $navbits u_navbits/u_memory/u_macro]
  if {[llength $memory] == 1} {
    set box [[lindex $memory 0] getBBox]
    set orient [[lindex $memory 0] getOrient]
    judge [expr {$orient eq "MX" && [$box xMin] == [$core xMin] && [$box yMin] == [$core yMin]}] "nav-bit SRAM" \
      [format "%s at (%.2f, %.2f) um, core corner at (%.2f, %.2f) um" $orient [um [$box xMin]] [um [$box yMin]] \
        [um [$core xMin]] [um [$core yMin]]]
  }

  # The clk_reg side of the register port under its pins, in the north quarter of
  # the west column; readout logic in the east column.
  foreach {item prefixes x_min x_max y_min} [list \
    "register port" {u_regport_reg u_reg_reset} [$die xMin] [$first xMin] [expr {[$die yMin] + 0.75 * [$die dy]}] \
    "readout" {u_readout} [$first xMax] [$die xMax] [$die yMin]] {
    set members 0
    set outside 0
    foreach inst [$block getInsts] {
      set name [plain_path $inst]
      set member 0
      foreach prefix $prefixes {
        if {[string match "$prefix/*" $name]} {
          set member 1
        }
      }
      if {!$member || [[$inst getMaster] isBlock]} {
        continue
      }
      incr members
      set box [$inst getBBox]
      if {[$box xMin] < $x_min || [$box xMax] > $x_max || [$box yMin] < $y_min} {
        incr outside
      }
    }
    judge [expr {$members > 0 && $outside == 0}] $item "$outside of $members cells outside their column"
  }

  # ----------------------------------------------------------------------------
  # Partition slices
  # ----------------------------------------------------------------------------

  # Each register of a partition's slice lies in the west column, level with
  # that partition and no further than half a channel beyond it.
  set slice_counts [dict create 0 0 1 0 2 0 3 0]
  set slice_outside [dict create 0 0 1 0 2 0 3 0]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set index [slice_of [plain_path $inst]]
    if {$index < 0} {
      continue
    }
    dict incr slice_counts $index
    set box [$inst getBBox]
    set band [[lindex $partitions $index] getBBox]
    set half_channel [expr {round($channel_goal / 2 * $dbu)}]
    if {[$box xMax] > [$first xMin] || [$box yMin] < [$band yMin] - $half_channel ||
        [$box yMax] > [$band yMax] + $half_channel} {
      dict incr slice_outside $index
    }
  }
  for {set index 0} {$index < 4} {incr index} {
    set count [dict get $slice_counts $index]
    judge [expr {$count > 0 && [dict get $slice_outside $index] == 0}] "slice of u_partition_$index" \
      "[dict get $slice_outside $index] of $count registers outside the partition's band"
  }

  # ----------------------------------------------------------------------------
  # Channel groups
  # ----------------------------------------------------------------------------

  # Every register and clock gate of a channel group lies in the west
  # column, level with its own partition and no further than half a
  # channel beyond it.
  set group_counts [dict create 0 0 1 0 2 0 3 0]
  set group_outside [dict create 0 0 1 0 2 0 3 0]
  foreach inst [$block getInsts] {
    set index [group_of [plain_path $inst]]
    if {$index < 0 || ![regexp {^sg13g2_(s?df|slgcp)} [[$inst getMaster] getName]]} {
      continue
    }
    dict incr group_counts $index
    set box [$inst getBBox]
    set band [[lindex $partitions $index] getBBox]
    set half_channel [expr {round($channel_goal / 2 * $dbu)}]
    if {[$box xMax] > [$first xMin] || [$box yMin] < [$band yMin] - $half_channel ||
        [$box yMax] > [$band yMax] + $half_channel} {
      dict incr group_outside $index
    }
  }
  for {set index 0} {$index < 4} {incr index} {
    set count [dict get $group_counts $index]
    judge [expr {$count > 0 && [dict get $group_outside $index] == 0}] "group of u_partition_$index" \
      "[dict get $group_outside $index] of $count registers and clock gates of u_channels_$index outside the partition's band"
  }

  # ----------------------------------------------------------------------------
  # Register pins
  # ----------------------------------------------------------------------------

  # The register port's pins keep their span of the north edge over the
  # west column, 13.9 to 417.1 um from the die's west edge.
  set span_min 13.9
  set span_max 417.1
  set register_pins 0
  set astray {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^(reg_|clk_reg$|rst_reg_n$)} [$bterm getName]]} {
      continue
    }
    incr register_pins
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x_low [um [expr {[$box xMin] - [$die xMin]}]]
        set x_high [um [expr {[$box xMax] - [$die xMin]}]]
        if {$x_low < $span_min - 0.5 || $x_high > $span_max + 0.5 || [$box yMax] != [$die yMax]} {
          lappend astray [format "%s at %.1f um" [$bterm getName] $x_low]
        }
      }
    }
  }
  judge [expr {$register_pins > 0 && [llength $astray] == 0}] "register pin span" \
    [expr {[llength $astray] == 0 ? [format "%d pins within %.1f to %.1f um of the north edge" $register_pins $span_min $span_max] : [join [lrange $astray 0 5] {; }]}]
}
