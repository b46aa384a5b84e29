# ============================================================================
# pins.tcl
# Pin rows along the die edges
# ============================================================================

# Ports whose names match the patterns, in the order of the patterns and
# by ascending bit within a bus.
proc ports_matching {patterns} {
  set block [ord::get_db_block]
  set names {}
  foreach pattern $patterns {
    set matches {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && [lsearch -exact $names $name] < 0} {
        set index 0
        regexp {\[(\d+)\]$} $name -> index
        lappend matches [list $name $index]
      }
    }
    if {[llength $matches] == 0} {
      utl::error FLW 930 "No port matches $pattern."
    }
    foreach match [lsort -integer -index 1 $matches] {
      lappend names [lindex $match 0]
    }
  }
  return $names
}

# Places the ports one after another along an edge, the first at start
# (um along the edge) and each next one pitch further (negative runs down
# or west).
proc place_pin_row {names edge layer start pitch} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set x_min [expr {double([$die xMin]) / $dbu}]
  set x_max [expr {double([$die xMax]) / $dbu}]
  set y_min [expr {double([$die yMin]) / $dbu}]
  set y_max [expr {double([$die yMax]) / $dbu}]
  set position $start
  foreach name $names {
    switch $edge {
      west  { set location [list $x_min $position] ; set size {1.2 0.24} }
      east  { set location [list $x_max $position] ; set size {1.2 0.24} }
      south { set location [list $position $y_min] ; set size {0.24 1.2} }
      north { set location [list $position $y_max] ; set size {0.24 1.2} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}

proc check_pins_placed {} {
  set unplaced {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
      lappend unplaced [$bterm getName]
    }
  }
  if {[llength $unplaced] > 0} {
    utl::error FLW 931 "Ports without a pin: [join $unplaced {, }]"
  }
}
