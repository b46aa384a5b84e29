# ============================================================================
# clock_gates.tcl
# Clock gates moved to the centre of their registers
# ============================================================================

# The placer puts a clock gate beside the logic of its enable, since it
# weighs the gated clock net like any other. At the top one readout entry
# gate stood 2.3 mm from its 64 registers, and the tree builder ran 22
# inverters down to them, 0.4 ns later than any other leaf (run
# back_top_65). Each gate moves to the centre of the cells that its
# gated clock reaches; only its enable net grows, which has the whole
# period.
proc place_clock_gates {} {
  set block [ord::get_db_block]
  set moved 0
  set distance 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set box [[$iterm getInst] getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
    if {$count == 0} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {$sum_x / $count - ([$box xMax] - [$box xMin]) / 2}]
    set y [expr {$sum_y / $count - ([$box yMax] - [$box yMin]) / 2}]
    incr distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
    $inst setLocation $x $y
    incr moved
  }
  detailed_placement

  # The enable nets are longer now, and one from a nor3_1 beside its
  # logic reached 1.147 ns of slew at a gate 390 um away (grade_trial_3).
  estimate_parasitics -placement
  repair_design_helper
  detailed_placement
  set dbu [$block getDbUnitsPerMicron]
  utl::info FLW 1040 [format "Clock gates: %d moved to their registers' centre, %.0f um in all." \
    $moved [expr {double($distance) / $dbu}]]
}
