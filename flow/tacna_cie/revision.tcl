# ============================================================================
# revision.tcl
# REVISION tie pairs kept and placed side by side
# ============================================================================

source [file join $::env(FLOW_COMMON) query.tcl]

# Each bit of u_registers/u_revision has a high and a low tie. The one that
# drives the bit's net into the read mux is the first of the pair, and the
# other, whose output stays open, the second. Returns one entry a bit:
# bit, first, second and the bit's net.
proc revision_pairs {} {
  set ties [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {u_revision/g_bit\[(\d+)\]/u_(high|low)$} [plain_path $inst] -> bit kind]} {
      dict set ties $bit $kind $inst
    }
  }
  if {[dict size $ties] != 24} {
    utl::error FLW 1011 "Found REVISION ties for [dict size $ties] bits, not 24."
  }

  set pairs {}
  foreach bit [lsort -integer [dict keys $ties]] {
    set first ""
    set second ""
    set bit_net "NULL"
    foreach kind {high low} pin {L_HI L_LO} {
      if {![dict exists $ties $bit $kind]} {
        utl::error FLW 1012 "REVISION bit $bit has no $kind tie."
      }
      set inst [dict get $ties $bit $kind]
      set net [[$inst findITerm $pin] getNet]
      set loads 0
      if {$net ne "NULL"} {
        set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
      }
      if {$loads > 0} {
        if {$first ne ""} {
          utl::error FLW 1013 "Both ties of REVISION bit $bit drive a load."
        }
        set first $inst
        set bit_net $net
      } else {
        set second $inst
      }
    }
    if {$first eq ""} {
      utl::error FLW 1014 "No tie of REVISION bit $bit drives a load."
    }
    lappend pairs [list $bit $first $second $bit_net]
  }
  return $pairs
}

# Before the floorplan's dead logic removal and tie repair, which would
# take the open ties and rebuild the tied nets at their loads.
proc keep_revision_ties {} {
  foreach pair [revision_pairs] {
    lassign $pair bit first second bit_net
    $first setDoNotTouch 1
    $second setDoNotTouch 1
    $bit_net setDoNotTouch 1
  }
  utl::info FLW 1015 "Kept 48 REVISION ties and their 24 bit nets."
}

# After global placement each pair goes on a free row spot beside the
# first tie, the second tie next to it, and both are fixed there. Detailed
# placement then legalizes the other cells round them. A tie that has no
# net would otherwise be moved anywhere by the placement optimizer.
proc overlaps {box boxes} {
  lassign $box x_min y_min x_max y_max
  foreach other $boxes {
    lassign $other other_x_min other_y_min other_x_max other_y_max
    if {$x_min < $other_x_max && $other_x_min < $x_max && $y_min < $other_y_max && $other_y_min < $y_max} {
      return 1
    }
  }
  return 0
}

proc pair_revision_ties {} {
  set block [ord::get_db_block]
  set taken {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      set box [$inst getBBox]
      lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  set search_sites 40
  foreach pair [revision_pairs] {
    lassign $pair bit first second bit_net
    lassign [$first getLocation] x y
    set first_width [[$first getMaster] getWidth]
    set width [expr {$first_width + [[$second getMaster] getWidth]}]

    set rows {}
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {$x >= [$row_box xMin] - $search_sites * [[$row getSite] getWidth] && $x < [$row_box xMax]} {
        lappend rows [list [expr {abs([$row_box yMin] - $y)}] $row]
      }
    }

    set spot ""
    foreach entry [lrange [lsort -integer -index 0 $rows] 0 5] {
      set row [lindex $entry 1]
      set row_box [$row getBBox]
      set site [[$row getSite] getWidth]
      set row_y [$row_box yMin]
      set height [[$row getSite] getHeight]
      set snapped [expr {[$row_box xMin] + round(double($x - [$row_box xMin]) / $site) * $site}]
      for {set step 0} {$step <= 2 * $search_sites && $spot eq ""} {incr step} {
        set offset [expr {($step % 2 ? 1 : -1) * (($step + 1) / 2) * $site}]
        set spot_x [expr {$snapped + $offset}]
        set box [list $spot_x $row_y [expr {$spot_x + $width}] [expr {$row_y + $height}]]
        if {$spot_x >= [$row_box xMin] && $spot_x + $width <= [$row_box xMax] && ![overlaps $box $taken]} {
          set spot [list $spot_x $row_y [$row getOrient] $box]
        }
      }
      if {$spot ne ""} {
        break
      }
    }
    if {$spot eq ""} {
      utl::error FLW 1017 "No free row spot for the ties of REVISION bit $bit."
    }

    lassign $spot spot_x spot_y orient box
    foreach inst [list $first $second] inst_x [list $spot_x [expr {$spot_x + $first_width}]] {
      $inst setOrient $orient
      $inst setLocation $inst_x $spot_y
      $inst setPlacementStatus FIRM
    }
    lappend taken $box
  }
  utl::info FLW 1016 "Fixed each REVISION tie pair side by side at its first tie."
}
