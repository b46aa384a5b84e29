# ============================================================================
# floorplan.tcl
# Partition outline of both grades
# ============================================================================

source [file join $::env(FLOW_COMMON) scan_cells.tcl]
source [file join $::env(FLOW_COMMON) outline.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Area to place
# ----------------------------------------------------------------------------

# Cells are counted as they will stand after the scan swap, so that the
# utilization target holds for the scan netlist.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[dict exists $::scan_twin [$master getName]]} {
    set twin [$db findMaster [dict get $::scan_twin [$master getName]]]
    set area [expr {double([$twin getWidth]) * [$twin getHeight] / ($dbu * $dbu)}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Release 1.4's outline, which both grades share, so that the top's
# column, pins and spare grid stay as they are. Its core was sized for the
# 8.51 ns netlist at 52%; the 7.69 ns netlist takes slightly more area, and
# the floorplan check holds the utilization that results.
set core_width  1392.96
set core_height 1069.74
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

set outline [set_outline $core_width $core_height]
utl::info FLW 910 [format "Cells %.0f um2 with scan, macros %.0f um2, %s, utilization %.1f%%." \
  $cell_area $macro_area $outline [expr {100.0 * $utilization}]]
