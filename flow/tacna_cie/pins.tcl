# ============================================================================
# pins.tcl
# Top pins by interface and edge
# ============================================================================

source [file join $::env(FLOW_COMMON) pins.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set column_start [expr {[$core xMin] / double($dbu) + 10.0}]

# Ten tracks between pins on every edge.
set row_pitch 4.2
set column_pitch 4.8

# ----------------------------------------------------------------------------
# West edge: correlator input
# ----------------------------------------------------------------------------

place_pin_row clk_core west Metal3 $middle 0
place_pin_row [ports_matching {corr_valid corr_epoch corr_channel* corr_tap*}] west Metal3 \
  [expr {$middle + $row_pitch}] $row_pitch
place_pin_row [ports_matching {rst_core_n corr_i* corr_q*}] west Metal3 \
  [expr {$middle - $row_pitch}] -$row_pitch

# ----------------------------------------------------------------------------
# East edge: readout
# ----------------------------------------------------------------------------

set readout [ports_matching {rd_valid rd_last rd_ready rd_data*}]
place_pin_row $readout east Metal3 [expr {$middle + ([llength $readout] - 1) * $row_pitch / 2.0}] -$row_pitch

# ----------------------------------------------------------------------------
# North edge: register port, above the west column
# ----------------------------------------------------------------------------

place_pin_row [ports_matching {clk_reg rst_reg_n reg_req reg_write reg_ack reg_addr* reg_wdata* reg_rdata*}] \
  north Metal4 $column_start $column_pitch

# ----------------------------------------------------------------------------
# South edge: scan, below the east column
# ----------------------------------------------------------------------------

# The nav-bit SRAM fills the west column's south end and blocks Metal4 over
# its width, so the scan pins lie below the east column, 10 um east of the
# partitions, at eight tracks a pin to fit its width.
set partition_width [expr {double([[[ord::get_db] findMaster cie_partition] getWidth]) / $dbu}]
set scan_start [expr {[$core xMin] / double($dbu) + $::env(WEST_COLUMN) + $partition_width + 10.0}]
place_pin_row [ports_matching {scan_en scan_mode scan_in* scan_out*}] south Metal4 $scan_start 3.84

check_pins_placed
