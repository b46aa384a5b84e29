# ============================================================================
# global_route.tcl
# Strip pin diodes, then capacity by layer
# ============================================================================

source [file join $::env(FLOW_COMMON) query.tcl]
source [file join [file dirname [info script]] strips.tcl]

# ----------------------------------------------------------------------------
# Diodes at the strips
# ----------------------------------------------------------------------------

# The router's own antenna check passed every strip input, while
# sign-off's found a write address net at a ratio of 206 on Metal4 against
# 200 (run back_partition_27). Each strip input that logic drives gets a
# diode just below its pin, which legalization takes past the pin-edge
# keep-out. Tied inputs have short nets and get none.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set offset [expr {2 * [$block getDbUnitsPerMicron]}]
set count 0
foreach name {u_bank0_i u_bank0_q u_bank1_i u_bank1_q} {
  set strip [strip_instance $name]
  foreach iterm [$strip getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} {
      continue
    }
    set driven 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && ![string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
        set driven 1
      }
    }
    if {!$driven} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set diode [odb::dbInst_create $block $diode_master "strip_diode_[incr count]"]
    $diode setLocation $x [expr {$y - $offset}]
    $diode setPlacementStatus PLACED
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$diode findITerm A] connect $net
    $net setDoNotTouch $kept
  }
}
utl::info FLW 1041 "Strip pins: $count diodes."

global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Capacity by layer
# ----------------------------------------------------------------------------

source [file join $::env(FLOW_COMMON) global_route.tcl]
