# ============================================================================
# floorplan.tcl
# Partition outline from cell and strip area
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

set utilization 0.52
set aspect      1.3

set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {round(sqrt($aspect * $core_area) / $::site_width) * $::site_width}]
set core_height [expr {round($core_area / $core_width / $::row_height) * $::row_height}]

# Each row holds an I and a Q strip side by side. A netlist too small for
# them at 52% gets a core just wide enough, at the same ratio, and the
# floorplan check then reports the lower utilization.
set strip [$db findMaster RM_IHPSG13_2P_512x32_c2_bm_bist]
set row_length [expr {ceil(2.0 * [$strip getWidth] / $dbu / $::site_width) * $::site_width}]
if {$core_width < $row_length} {
  utl::warn FLW 911 [format "Core widened from %.2f um to two strips, %.2f um." $core_width $row_length]
  set core_width $row_length
  set core_height [expr {ceil($core_width / $aspect / $::row_height) * $::row_height}]
}

set outline [set_outline $core_width $core_height]
utl::info FLW 910 [format "Cells %.0f um2 with scan, macros %.0f um2, %s." $cell_area $macro_area $outline]
