# ============================================================================
# macro_placement.tcl
# Accumulator strips flush with the core edges
# ============================================================================

source [file join $::env(FLOW_COMMON) query.tcl]
source [file join [file dirname [info script]] strips.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Bank 0 forms the north row with its pins facing south (R0). Bank 1 forms
# the south row mirrored (MX), pins facing north. The I strips sit at the
# west end of each row and the Q strips at the east end.
set placement {
  u_bank0_i  north  west  R0
  u_bank0_q  north  east  R0
  u_bank1_i  south  west  MX
  u_bank1_q  south  east  MX
}

# Keep-out in um beside the pin edge and beside the inner end of each strip.
set pin_halo   17.5
set inner_halo 10.0

foreach {name row column orient} $placement {
  set inst [strip_instance $name]
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]

  set x [expr {$column eq "west" ? [$core xMin] : [$core xMax] - $width}]
  set y [expr {$row eq "south" ? [$core yMin] : [$core yMax] - $height}]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus LOCKED

  # Keep-out on the pin edge and the inner end; the outer edges are flush
  # with the core and need none.
  set box [$inst getBBox]
  set keepout_y [expr {round($pin_halo * $dbu)}]
  set keepout_x [expr {round($inner_halo * $dbu)}]
  set x_min [expr {$column eq "west" ? [$box xMin] : [$box xMin] - $keepout_x}]
  set x_max [expr {$column eq "west" ? [$box xMax] + $keepout_x : [$box xMax]}]
  set y_min [expr {$row eq "south" ? [$box yMin] : [$box yMin] - $keepout_y}]
  set y_max [expr {$row eq "south" ? [$box yMax] + $keepout_y : [$box yMax]}]
  odb::dbBlockage_create $block $x_min $y_min $x_max $y_max

  utl::info FLW 921 [format "%s at (%.2f, %.2f) %s" [$inst getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orient]
}

# ----------------------------------------------------------------------------
# Capture regions
# ----------------------------------------------------------------------------

# The read data leaves a strip with about 0.95 ns for wire and clock skew,
# so its 32 capture flops go into a band along the strip's pin edge, just
# past the keep-out. The placer keeps other cells out of the band.
set capture_depth 30.0

foreach {name row column orient} $placement {
  set strip [strip_instance $name]
  set flops [capture_flops $strip]
  if {[llength $flops] != 32} {
    utl::error FLW 926 "[$strip getName] drives [llength $flops] capture flops, not 32."
  }
  set box [$strip getBBox]
  set near [expr {$row eq "north" ? [$box yMin] - round($pin_halo * $dbu) : [$box yMax] + round($pin_halo * $dbu)}]
  set far [expr {$row eq "north" ? $near - round($capture_depth * $dbu) : $near + round($capture_depth * $dbu)}]

  set region [odb::dbRegion_create $block capture_$name]
  odb::dbBox_create $region [$box xMin] [expr {min($near, $far)}] [$box xMax] [expr {max($near, $far)}]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region capture_$name]
  foreach flop $flops {
    $group addInst $flop
  }
}
