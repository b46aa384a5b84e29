# ============================================================================
# outline.tcl
# Die and core boxes for the floorplan step
# ============================================================================

set ::site_width 0.48
set ::row_height 3.78

# Sets the flow's die and core from a core size in um, with one row of
# margin all round so that the edge rails stay inside the die.
proc set_outline {core_width core_height} {
  set margin_x [expr {8 * $::site_width}]
  set margin_y $::row_height
  set die_width [expr {$core_width + 2 * $margin_x}]
  set die_height [expr {$core_height + 2 * $margin_y}]
  set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
  set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
    [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
  return [format "core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]
}
