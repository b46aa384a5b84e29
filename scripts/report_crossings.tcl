# ============================================================================
# report_crossings.tcl
# Nets across the top's side columns by height
# ============================================================================

# A net crosses a column at height y when the pins that it has in the
# column, the partitions' pins on the column's edge included, lie both
# above and below y. The west column's nets are also counted by kind at
# the peak and at mid height. Inputs from the environment: DB_FILE,
# OUT_FILE and optionally STEP_UM (default 100).
read_db $::env(DB_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set step [expr {[info exists ::env(STEP_UM)] ? $::env(STEP_UM) : 100.0}]

# ----------------------------------------------------------------------------
# Column bounds
# ----------------------------------------------------------------------------

set column_west {}
set column_east {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "cie_partition"} {
    continue
  }
  set box [$inst getBBox]
  lappend column_west [$box xMin]
  lappend column_east [$box xMax]
}
if {[llength $column_west] != 4} {
  error "report_crossings: expected 4 partitions, found [llength $column_west]"
}
set partition_west [tcl::mathfunc::min {*}$column_west]
set partition_east [tcl::mathfunc::max {*}$column_east]
set middle [expr {($partition_west + $partition_east) / 2}]

# ----------------------------------------------------------------------------
# Pin heights per net and column
# ----------------------------------------------------------------------------

proc pin_side {x} {
  if {$x <= $::partition_west} {
    return west
  }
  if {$x >= $::partition_east} {
    return east
  }
  if {$x < $::middle} {
    return west_edge
  }
  return east_edge
}

set spans [dict create west {} east {}]
set counted 0
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type eq "POWER" || $type eq "GROUND"} {
    continue
  }
  set low [dict create west {} east {}]
  set high [dict create west {} east {}]
  set points {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "cie_partition"} {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        continue
      }
    } else {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend points $x $y
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      lappend points $x $y
    }
  }
  set columns [dict create]
  foreach {x y} $points {
    switch [pin_side $x] {
      west - west_edge { set column west }
      east - east_edge { set column east }
    }
    if {[dict exists $columns $column]} {
      lassign [dict get $columns $column] y_low y_high
      dict set columns $column [list [expr {min($y_low, $y)}] [expr {max($y_high, $y)}]]
    } else {
      dict set columns $column [list $y $y]
    }
  }
  dict for {column span} $columns {
    lassign $span y_low y_high
    if {$y_high > $y_low} {
      dict lappend spans $column [list $y_low $y_high $net]
    }
  }
  incr counted
}

# ----------------------------------------------------------------------------
# Counts by height
# ----------------------------------------------------------------------------

set out [open $::env(OUT_FILE) w]
puts $out [format "# nets across the side columns, %s" [file tail $::env(DB_FILE)]]
puts $out [format "# west column x < %.2f um, east column x > %.2f um, %d nets read" \
  [expr {double($partition_west) / $dbu}] [expr {double($partition_east) / $dbu}] $counted]
puts $out "y_um\twest\teast"
set peak [dict create west {0 0} east {0 0}]
for {set y_um $step} {$y_um * $dbu < [$core yMax]} {set y_um [expr {$y_um + $step}]} {
  set y [expr {round($y_um * $dbu)}]
  set row [list $y_um]
  foreach column {west east} {
    set count 0
    foreach span [dict get $spans $column] {
      lassign $span y_low y_high
      if {$y_low < $y && $y < $y_high} {
        incr count
      }
    }
    lappend row $count
    if {$count > [lindex [dict get $peak $column] 0]} {
      dict set peak $column [list $count $y_um]
    }
  }
  puts $out [join $row "\t"]
}

# ----------------------------------------------------------------------------
# West column nets by kind
# ----------------------------------------------------------------------------

# A net's kind follows its source, traced back through buffers and
# inverters: the register, port, partition pin or gate that drives it.
proc net_source {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$depth < 40 && [regexp {^sg13g2_(buf|inv|dly)} $master]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          return [net_source [$input getNet] [expr {$depth + 1}]]
        }
      }
    }
    return [list [$inst getName] $master]
  }
  foreach bterm [$net getBTerms] {
    return [list "port [$bterm getName]" port]
  }
  return [list "" none]
}

proc net_kind {net} {
  if {[$net getSigType] eq "CLOCK"} {
    return "clock trees"
  }
  lassign [net_source $net 0] name master
  set name [string map {\\ ""} $name]
  foreach {pattern kind} {
    {^port (scan_en|scan_mode)$}                        "scan enable and mode"
    {^port (rst_core_n|rst_reg_n)$}                     "reset ports"
    {^port }                                            "other ports"
    {^u_(core|reg)_reset/}                              "reset trees"
    {^u_regport_reg/held_(write_data|address|write)}    "register write bus"
    {^u_registers/(drift|spacing)}                      "drift and spacing"
    {^u_navbits/landing_}                               "landing word, kind, channel, shift"
    {^u_navbits/}                                       "nav-bit load and access"
    {^u_sequencer/}                                     "sequencer and load controls"
    {^u_ingress/}                                       "sample distribution"
    {^u_channels_[0-9]/}                                "group registers"
    {^u_(registers|regport_core|regport_reg|readout)/}  "other top registers"
  } {
    if {[regexp $pattern $name]} {
      return $kind
    }
  }
  if {$master eq "cie_partition"} {
    return "partition outputs"
  }
  return "gates (decode, read words, offers, muxes)"
}

proc kinds_at {y_um} {
  set y [expr {round($y_um * $::dbu)}]
  set kinds [dict create]
  foreach span [dict get $::spans west] {
    lassign $span y_low y_high net
    if {$y_low < $y && $y < $y_high} {
      dict incr kinds [net_kind $net]
    }
  }
  return $kinds
}

foreach column {west east} {
  lassign [dict get $peak $column] count y_um
  puts $out [format "# peak %s: %d nets at y = %.0f um" $column $count $y_um]
}
set middle_um [expr {round(double([$core yMin] + [$core yMax]) / 2 / $dbu / $step) * $step}]
foreach {label y_um} [list peak [lindex [dict get $peak west] 1] middle $middle_um] {
  set kinds [kinds_at $y_um]
  set total 0
  foreach {kind count} $kinds {
    incr total $count
  }
  puts $out [format "# west column by kind at the %s, y = %.0f um: %d nets" $label $y_um $total]
  foreach {kind count} [lsort -stride 2 -index 1 -integer -decreasing $kinds] {
    puts $out [format "#   %5d  %s" $count $kind]
  }
}
close $out
