# ============================================================================
# global_route.tcl
# Partition pin diodes, then capacity by layer
# ============================================================================

source [file join [file dirname [info script]] regions.tcl]

# ----------------------------------------------------------------------------
# Diodes at the partitions
# ----------------------------------------------------------------------------

# The partition abstract states no antenna areas, so the router cannot see
# the gates behind its inputs or the driver behind its outputs. A diode
# stands beside each partition input pin and beside each top gate that a
# partition output drives.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]

# The scan enable tree's nets are kept from repair, so the hold is lifted
# while a diode joins one.
proc add_diode {net x y} {
  set name "partition_diode_[incr ::diode_count]"
  set diode [odb::dbInst_create $::block $::diode_master $name]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$diode findITerm A] connect $net
  $net setDoNotTouch $kept
}

set ::block $block
set ::diode_master $diode_master
set ::diode_count 0

# Input diodes start just outside the pin edge, and legalization takes
# them past the keep-out.
set offset [expr {2 * [$block getDbUnitsPerMicron]}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "cie_partition"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      set box [$inst getBBox]
      set side [expr {$x > ([$box xMin] + [$box xMax]) / 2 ? 1 : -1}]
      add_diode $net [expr {$x + $side * $offset}] $y
      continue
    }
    foreach load [$net getITerms] {
      set gate [$load getInst]
      if {$gate eq $inst || ![$load isInputSignal] || [[$gate getMaster] isBlock]} {
        continue
      }
      set box [$gate getBBox]
      add_diode $net [$box xMin] [$box yMin]
    }
  }
}
utl::info FLW 960 "Partition pins: $::diode_count diodes."

global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Capacity by layer
# ----------------------------------------------------------------------------

source [file join $::env(FLOW_COMMON) global_route.tcl]
