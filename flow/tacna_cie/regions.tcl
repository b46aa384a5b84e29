# ============================================================================
# regions.tcl
# Region groups take in new cells before legalization
# ============================================================================

# The legalizer keeps every cell outside a group out of its region, so the
# buffers, clock cells and gates that placement, the clock tree and repair
# put inside a region would be pushed out of it. Before each legalization,
# a cell that belongs to no group and whose centre lies in a region joins
# that region's group. Members must stay inside, other cells may come in.
proc adopt_region_cells {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
    }
  }
  set adopted 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach entry $boxes {
      lassign $entry x_min y_min x_max y_max group
      if {$x >= $x_min && $x < $x_max && $y >= $y_min && $y < $y_max} {
        $group addInst $inst
        incr adopted
        break
      }
    }
  }
  utl::info FLW 927 "Regions took in $adopted cells."
}

if {[info commands ::legalize_in_regions] eq ""} {
  rename ::detailed_placement ::legalize_in_regions
  proc ::detailed_placement {args} {
    adopt_region_cells
    ::legalize_in_regions {*}$args
  }
}

# The channel groups' regions shape the global placement only. Cells that
# the clock tree, the balancing and repair add for a group's registers
# belong to no group, and a legalizer keeps them out of its region, so
# they stood in a line along the region's east edge: 1,665 cells in a
# strip 12 um wide after the clock tree, whose nets overflowed the vertical
# layers there (back_top_44). The groups' regions are given up before the
# clock tree; their cells stay where placement put them.
proc release_group_regions {} {
  set block [ord::get_db_block]
  set released 0
  foreach region [$block getRegions] {
    if {![string match group_* [$region getName]]} {
      continue
    }
    foreach group [$region getGroups] {
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
    incr released
  }
  utl::info FLW 928 "Released $released channel group regions."
}
