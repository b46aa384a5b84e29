# ============================================================================
# pins.tcl
# Partition pins on the west and east edges
# ============================================================================

source [file join $::env(FLOW_COMMON) pins.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]

# Ten Metal3 tracks between pins.
set pitch 4.2

# ----------------------------------------------------------------------------
# West edge
# ----------------------------------------------------------------------------

# clk_core takes the middle. Samples and commands run north from it,
# reset, parameters, events and scan run south.
place_pin_row clk_core west Metal3 $middle 0
place_pin_row [ports_matching {in_valid in_marker in_last in_bit in_channel* in_tap* in_i* in_q* cmd_start cmd_clear}] \
  west Metal3 [expr {$middle + $pitch}] $pitch
place_pin_row [ports_matching {rst_core_n cfg_valid cfg_addr* cfg_data* busy ev_* scan_en scan_mode scan_in* scan_out*}] \
  west Metal3 [expr {$middle - $pitch}] -$pitch

# ----------------------------------------------------------------------------
# East edge
# ----------------------------------------------------------------------------

# The drain port is centred on the band, facing the readout column.
set drain [ports_matching {drain_credit drain_valid drain_data*}]
place_pin_row $drain east Metal3 [expr {$middle + ([llength $drain] - 1) * $pitch / 2.0}] -$pitch

check_pins_placed
