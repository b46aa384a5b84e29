# ============================================================================
# macro_placement.tcl
# Partition column and nav-bit SRAM
# ============================================================================

source [file join $::env(FLOW_COMMON) query.tcl]
source [file join [file dirname [info script]] slices.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set west_column $::env(WEST_COLUMN)
set channel     $::env(CHANNEL)

# Keep-outs in um: beside the partitions' pin edges, and above the SRAM's
# pin edge and round its other sides. The west keep-out is 20 um, because
# the column's nets to the partitions' pins run north and south along
# their west edges, and at 10 um its last gcells overflowed
# (back_top_25 and back_top_27).
set partition_west_keepout 20.0
set partition_east_keepout 10.0
set memory_pin_keepout 17.5
set memory_keepout 5.0

proc microns {value} {
  return [expr {round($value * $::dbu)}]
}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# All four in R0, u_partition_0 at the south, flush with the core's north
# and south edges, the channels between them kept free of cells.
set column_x [expr {[$core xMin] + [microns $west_column]}]
for {set index 0} {$index < 4} {incr index} {
  set inst [find_instance cie_partition u_partition_$index]
  set height [[$inst getMaster] getHeight]
  set y [expr {[$core yMin] + $index * ($height + [microns $channel])}]
  $inst setOrient R0
  $inst setLocation $column_x $y
  $inst setPlacementStatus LOCKED

  set box [$inst getBBox]
  set below [expr {$index == 0 ? [$box yMin] : [$box yMin] - [microns $channel]}]
  odb::dbBlockage_create $block [expr {[$box xMin] - [microns $partition_west_keepout]}] $below \
    [expr {[$box xMax] + [microns $partition_east_keepout]}] [$box yMax]
  utl::info FLW 922 [format "u_partition_%d at (%.2f, %.2f) R0" $index \
    [expr {double($column_x) / $dbu}] [expr {double($y) / $dbu}]]
}

# The die's margin above and below the column holds a few tracks only. The
# scan routes from the south-east pins crowded the margin under
# u_partition_0 in the global route, so both margins are closed to
# routing and the routes take the channels.
set column_box [[find_instance cie_partition u_partition_0] getBBox]
set die [$block getDieArea]
set tech [[ord::get_db] getTech]
foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  set layer [$tech findLayer $layer_name]
  odb::dbObstruction_create $block $layer [$column_box xMin] [$die yMin] [$column_box xMax] [$core yMin]
  odb::dbObstruction_create $block $layer [$column_box xMin] [$core yMax] [$column_box xMax] [$die yMax]
}

# ----------------------------------------------------------------------------
# Nav-bit SRAM
# ----------------------------------------------------------------------------

# At the south end of the west column, flush with the core's west and
# south edges, pins facing north (MX). The column's logic gathers round its
# mid height, where over 600 nets cross it from north to south; an SRAM
# there leaves them only the strips beside it, and every global route
# overflowed round its corners. At the south end fewer than 200 nets cross.
set memory [find_instance RM_IHPSG13_1P_256x32_c2_bm_bist u_navbits/u_memory/u_macro]
$memory setOrient MX
$memory setLocation [$core xMin] [$core yMin]
$memory setPlacementStatus LOCKED

set box [$memory getBBox]
odb::dbBlockage_create $block [expr {[$box xMin] - [microns $memory_keepout]}] \
  [expr {[$box yMin] - [microns $memory_keepout]}] [expr {[$box xMax] + [microns $memory_keepout]}] \
  [expr {[$box yMax] + [microns $memory_pin_keepout]}]
utl::info FLW 923 [format "[$memory getName] at (%.2f, %.2f) MX" [expr {double([$box xMin]) / $dbu}] \
  [expr {double([$box yMin]) / $dbu}]]

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# A region shuts out every cell outside its group, the port and repair
# buffers too, so each one is sized to its own cells. Synthesis names
# registers by their module but not the gates, so a gate joins a group
# when every load it drives already belongs to it.
proc output_loads {inst} {
  set loads {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[llength [[$iterm getNet] getBTerms]] > 0} {
      return {}
    }
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isOutputSignal]} {
        lappend loads [$load getInst]
      }
    }
  }
  return $loads
}

proc input_drivers {inst} {
  set drivers {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[llength [$net getBTerms]] > 0} {
      return {}
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        lappend drivers [$driver getInst]
      }
    }
  }
  return $drivers
}

# With forward set, a gate also joins when every cell that drives it is a
# member, so that the muxes reading the members come along.
proc grow_cones {members levels {forward 0}} {
  for {set level 0} {$levels < 0 || $level < $levels} {incr level} {
    set joined {}
    foreach inst [$::block getInsts] {
      set master [$inst getMaster]
      if {[dict exists $members $inst] || [$master isBlock] || [regexp {^sg13g2_(s?df|tie)} [$master getName]]} {
        continue
      }
      foreach neighbours [list [output_loads $inst] [expr {$forward ? [input_drivers $inst] : {}}]] {
        if {[llength $neighbours] == 0} {
          continue
        }
        set inside 1
        foreach neighbour $neighbours {
          if {![dict exists $members $neighbour] && ![regexp {^sg13g2_tie} [[$neighbour getMaster] getName]]} {
            set inside 0
            break
          }
        }
        if {$inside} {
          lappend joined $inst
          break
        }
      }
    }
    if {[llength $joined] == 0} {
      break
    }
    foreach inst $joined {
      dict set members $inst 1
    }
  }
  return $members
}

proc cell_area {members} {
  set area 0.0
  foreach inst [dict keys $members] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}]
  }
  return $area
}

# Region of the given width in um, as high as its cells need at the given
# density, centred at y_center in database units.
proc fence {name members x_min width y_center density} {
  set height [expr {[cell_area $members] / $density / $width}]
  set y_min [expr {$y_center - [microns [expr {$height / 2}]]}]
  set y_max [expr {$y_center + [microns [expr {$height / 2}]]}]
  set region [odb::dbRegion_create $::block $name]
  odb::dbBox_create $region $x_min $y_min [expr {$x_min + [microns $width]}] $y_max
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst [dict keys $members] {
    $group addInst $inst
  }
  set ::region_boxes($name) [list $x_min $y_min [expr {$x_min + [microns $width]}] $y_max]
  utl::info FLW 925 [format "Region %s: %d cells, %.0f um2, %.0f x %.0f um at (%.1f, %.1f) um." $name \
    [dict size $members] [cell_area $members] $width $height [expr {double($x_min) / $::dbu}] \
    [expr {double($y_min) / $::dbu}]]
}

set column_edge [expr {$column_x - [microns $partition_west_keepout]}]
set column_width [expr {double($column_edge - [$core xMin]) / $dbu}]

# ----------------------------------------------------------------------------
# Register port
# ----------------------------------------------------------------------------

# The clk_reg side of the register port and its synchronizers, across the
# column under the register pins.
set members [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_(regport_reg|reg_reset)/} [plain_path $inst]]} {
    dict set members $inst 1
  }
}
set members [grow_cones $members -1]
set height [expr {[cell_area $members] / 0.35 / $column_width}]
fence register_port $members [$core xMin] $column_width [expr {[$core yMax] - [microns [expr {$height / 2}]]}] 0.35

# ----------------------------------------------------------------------------
# Readout port
# ----------------------------------------------------------------------------

# The readout's valid and last flags, word count and read pointer take
# rd_ready through the pop decision. Left to spread along the east column,
# the word count stood 1.5 mm north of the readout pins, and rd_ready
# reached it through six repair buffers (release 1.2). These registers and
# the gates that feed only them stand across the east column, centred on
# the readout pins. The data register stays out: its read muxes would pull
# the word buffer away from the partitions' drain pins.
set members [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_readout/(rd_valid|rd_last|word_count|read_pointer)[\[$]} [plain_path $inst]]} {
    dict set members $inst 1
  }
}
set pin_sum 0
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[string match rd_* [$bterm getName]]} {
    set box [$bterm getBBox]
    incr pin_sum [expr {([$box yMin] + [$box yMax]) / 2}]
    incr pin_count
  }
}
set east_edge [expr {[[[find_instance cie_partition u_partition_0] getBBox] xMax] + [microns $partition_east_keepout]}]
set east_width [expr {double([$core xMax] - $east_edge) / $dbu}]
fence readout_port [grow_cones $members -1] $east_edge $east_width [expr {$pin_sum / $pin_count}] 0.35

# ----------------------------------------------------------------------------
# Partition slices
# ----------------------------------------------------------------------------

# Each partition's distribution, parameter, command and event registers
# stand beside its pin cluster, 30 um clear of the partition keep-out for
# the pin diodes and port buffers, with the gates that feed only them.
# The cluster reaches further south of the partition's middle than north.
set slices [dict create 0 {} 1 {} 2 {} 3 {}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set partition [slice_of [plain_path $inst]]
  if {$partition >= 0} {
    dict set slices $partition $inst 1
  }
}

set slice_width 120.0
set slice_x [expr {$column_edge - [microns [expr {30.0 + $slice_width}]]}]
for {set index 0} {$index < 4} {incr index} {
  set box [[find_instance cie_partition u_partition_$index] getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2 - [microns 30.0]}]
  fence slice_$index [grow_cones [dict get $slices $index] 1] $slice_x $slice_width $middle 0.25
}

# ----------------------------------------------------------------------------
# Channel groups
# ----------------------------------------------------------------------------

# Each partition's channel group stands west of its slice, level with it,
# with the gates whose loads all lie in the group (write decode, landing
# shift) and those that read only the group (its part of the read word,
# offer and lookup).
set group_gap 10.0
set group_width [expr {double($slice_x - [$core xMin]) / $dbu - $group_gap}]
set groups [dict create 0 {} 1 {} 2 {} 3 {}]
foreach inst [$block getInsts] {
  set index [group_of [plain_path $inst]]
  if {$index >= 0} {
    dict set groups $index $inst 1
  }
}
for {set index 0} {$index < 4} {incr index} {
  set box [[find_instance cie_partition u_partition_$index] getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  fence group_$index [grow_cones [dict get $groups $index] -1 1] [$core xMin] $group_width $middle \
    $::env(GROUP_DENSITY)
}
