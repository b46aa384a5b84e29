# ============================================================================
# macro_placement.tcl
# Partition column and nav-bit SRAM
# ============================================================================

source [file join $::env(FLOW_COMMON) query.tcl]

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

# The clk_reg side of the register port sits at the north end of the west
# column, under its pins. The placer keeps other cells out of the region. Synthesis names registers by their
# module but not the gates, so a gate joins a region when every load it
# drives already belongs to it; the cones that feed only that logic come
# along with it.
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

proc fence {name box prefixes} {
  set members [dict create]
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach prefix $prefixes {
      if {[string match "$prefix/*" [plain_path $inst]]} {
        dict set members $inst 1
        break
      }
    }
  }
  if {[dict size $members] == 0} {
    utl::error FLW 924 "No cell lies under [join $prefixes {, }] for region $name."
  }
  set named [dict size $members]

  set grown 1
  while {$grown} {
    set grown 0
    foreach inst [$::block getInsts] {
      set master [$inst getMaster]
      if {[dict exists $members $inst] || [$master isBlock] || [regexp {^sg13g2_s?df} [$master getName]]} {
        continue
      }
      set loads [output_loads $inst]
      if {[llength $loads] == 0} {
        continue
      }
      set inside 1
      foreach load $loads {
        if {![dict exists $members $load]} {
          set inside 0
          break
        }
      }
      if {$inside} {
        dict set members $inst 1
        set grown 1
      }
    }
  }

  set region [odb::dbRegion_create $::block $name]
  odb::dbBox_create $region {*}$box
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst [dict keys $members] {
    $group addInst $inst
  }
  utl::info FLW 925 "Region $name holds $named named cells and [expr {[dict size $members] - $named}] gates of their cones."
}

set register_port_height 300.0
set column_edge [expr {$column_x - [microns $partition_west_keepout]}]
fence register_port [list [$core xMin] [expr {[$core yMax] - [microns $register_port_height]}] $column_edge [$core yMax]] \
  {u_regport_reg u_reg_reset}
