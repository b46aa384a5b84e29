# ============================================================================
# layout_image.tcl
# Picture of a placed or routed layout from its DEF
# ============================================================================

# Inputs from the environment: LEF_FILES (technology first), DEF_FILE,
# IMAGE_FILE, IMAGE_WIDTH in pixels, IMAGE_HIDDEN (layers left out),
# IMAGE_BIN, the side of a density bin in um, and IMAGE_ROUTES, set to 1
# for the wires of a routed layout in place of the density. IMAGE_AREA
# (a box in um) with IMAGE_NETS (name patterns) draws the wires of a box
# with those nets highlighted.
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# The drawing runs inside the viewer, which starts without a window.
proc draw_layout {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true

  gui::set_display_controls "Layers/Metal1" visible false
  foreach layer $::env(IMAGE_HIDDEN) {
    gui::set_display_controls "Layers/$layer" visible false
  }
  if {[info exists ::env(IMAGE_ROUTES)] && $::env(IMAGE_ROUTES)} {
    save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
    return
  }

  # Detail of an edit: its nets highlighted inside a box in um
  if {[info exists ::env(IMAGE_AREA)]} {
    gui::set_display_controls "Nets/*" visible false
    foreach pattern $::env(IMAGE_NETS) {
      select -type Net -name $pattern -highlight 0
    }
    save_image -area $::env(IMAGE_AREA) -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
    return
  }

  # Signal nets would cover everything at this scale; the supply straps,
  # macros, keep-outs and pins show the floorplan.
  gui::set_display_controls "Nets/Signal" visible false
  gui::set_display_controls "Nets/Clock" visible false

  # Standard cells are too small to see at this scale; their density
  # shows where the logic lies.
  gui::set_heatmap Placement GridX $::env(IMAGE_BIN)
  gui::set_heatmap Placement GridY $::env(IMAGE_BIN)
  gui::set_display_controls "Heat Maps/Placement Density" visible true

  save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
}

gui::show draw_layout false
