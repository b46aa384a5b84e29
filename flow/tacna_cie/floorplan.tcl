# ============================================================================
# floorplan.tcl
# Top outline from the partition column and side columns
# ============================================================================

source [file join $::env(FLOW_COMMON) outline.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Column sizes
# ----------------------------------------------------------------------------

# The west column holds the input and distribution registers, the nav-bit
# SRAM and the register port; the east column holds the readout. Four
# partitions stack between them with a routing channel between each pair.
set west_column $::env(WEST_COLUMN)
set east_column $::env(EAST_COLUMN)
set channel     $::env(CHANNEL)

set partition [$db findMaster cie_partition]
if {$partition eq "NULL"} {
  utl::error FLW 912 "The cie_partition abstract is not loaded."
}
set partition_width [expr {double([$partition getWidth]) / $dbu}]
set partition_height [expr {double([$partition getHeight]) / $dbu}]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Sums that are whole sites or rows in decimal stay so despite rounding.
set core_width [expr {ceil(($west_column + $partition_width + $east_column) / $::site_width - 1e-6) * $::site_width}]
set core_height [expr {ceil((4 * $partition_height + 3 * $channel) / $::row_height - 1e-6) * $::row_height}]

set outline [set_outline $core_width $core_height]
utl::info FLW 913 [format "Partition %.2f x %.2f um, %s." $partition_width $partition_height $outline]

# ----------------------------------------------------------------------------
# REVISION ties
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] revision.tcl]
keep_revision_ties
