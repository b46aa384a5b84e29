# ============================================================================
# spares.tcl
# Spare cell clusters on a grid over the logic rows
# ============================================================================

# SPARE_GRID holds one entry an area: its name, the box of its rows in um
# (x and y of the lower left and upper right corners), and the columns and
# rows of clusters spread evenly over it. SPARE_CELLS gives each cluster's
# cells and counts, flops included. Every instance and net is named
# spare_AREA_cCOLUMN_rROW_..., which the checks and the spare report key on.

set ::spare_fanout 8

proc spare_dbu {} {
  return [[ord::get_db_block] getDbUnitsPerMicron]
}

proc spare_is_flop {master_name} {
  return [regexp {^sg13g2_s?df} $master_name]
}

# Cells of a cluster, one master name for each instance, logic or flops.
proc spare_masters {want_flops} {
  set masters {}
  foreach {master_name count} $::env(SPARE_CELLS) {
    if {[spare_is_flop $master_name] == $want_flops} {
      lappend masters {*}[lrepeat $count $master_name]
    }
  }
  return $masters
}

# Cluster centres in dbu: a list of {prefix x y}.
proc spare_clusters {} {
  set dbu [spare_dbu]
  set clusters {}
  foreach {area x_min y_min x_max y_max columns rows} $::env(SPARE_GRID) {
    set pitch_x [expr {($x_max - $x_min) / $columns}]
    set pitch_y [expr {($y_max - $y_min) / $rows}]
    for {set row 0} {$row < $rows} {incr row} {
      for {set column 0} {$column < $columns} {incr column} {
        set x [expr {round(($x_min + ($column + 0.5) * $pitch_x) * $dbu)}]
        set y [expr {round(($y_min + ($row + 0.5) * $pitch_y) * $dbu)}]
        lappend clusters [list [format "spare_%s_c%d_r%02d" $area $column $row] $x $y]
      }
    }
  }
  return $clusters
}

proc spare_short_name {master_name} {
  regsub {^sg13g2_} $master_name {} name
  regsub {_\d+$} $name {} name
  return $name
}

proc spare_width {master_name} {
  return [[[ord::get_db] findMaster $master_name] getWidth]
}

# The row whose span holds y, or the nearest one, and the row's x at the
# site nearest to x.
proc spare_site {x y} {
  set best ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set distance [expr {$y < [$box yMin] ? [$box yMin] - $y : ($y >= [$box yMax] ? $y - [$box yMax] + 1 : 0)}]
    set distance [expr {$distance + max(0, [$box xMin] - $x, $x - [$box xMax])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  set box [$best getBBox]
  set site [[$best getSite] getWidth]
  set x [expr {[$box xMin] + round(double($x - [$box xMin]) / $site) * $site}]
  set x [expr {min(max($x, [$box xMin]), [$box xMax] - $site)}]
  return [list $x [$box yMin] [$best getOrient]]
}

# ----------------------------------------------------------------------------
# Strap gaps
# ----------------------------------------------------------------------------

# The x spans that the supply straps of SPARE_STRAP_LAYER cover, widened by
# SPARE_STRAP_CLEARANCE on each side.
proc spare_strap_spans {} {
  if {![info exists ::env(SPARE_STRAP_LAYER)] || $::env(SPARE_STRAP_LAYER) eq ""} {
    return {}
  }
  set clearance [expr {round($::env(SPARE_STRAP_CLEARANCE) * [spare_dbu])}]
  set spans {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne $::env(SPARE_STRAP_LAYER) || [$wire dx] >= [$wire dy]} {
          continue
        }
        lappend spans [list [expr {[$wire xMin] - $clearance}] [expr {[$wire xMax] + $clearance}]]
      }
    }
  }
  if {[llength $spans] == 0} {
    utl::error FLW 1030 "No upright $::env(SPARE_STRAP_LAYER) straps found to keep the spare clusters off."
  }
  return $spans
}

# The x nearest to the given one at which a cluster of the given half width
# clears every span.
proc spare_clear_x {x half_width spans} {
  set candidates [list $x]
  foreach span $spans {
    lassign $span low high
    lappend candidates [expr {$low - $half_width}] [expr {$high + $half_width}]
  }
  set best ""
  foreach candidate $candidates {
    set clear 1
    foreach span $spans {
      lassign $span low high
      if {$candidate + $half_width > $low && $candidate - $half_width < $high} {
        set clear 0
        break
      }
    }
    if {$clear && ($best eq "" || abs($candidate - $x) < abs($best - $x))} {
      set best $candidate
    }
  }
  return $best
}

# ----------------------------------------------------------------------------
# Instances and ties
# ----------------------------------------------------------------------------

proc spare_instance {master_name name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master_name] $name]
  lassign [spare_site $x $y] site_x site_y orient
  $inst setOrient $orient
  $inst setLocation $site_x $site_y
  $inst setPlacementStatus PLACED
  return $inst
}

# Held from repair, resizing and removal once connected, since a
# dont_touch instance takes no new connection.
proc spare_keep {insts} {
  foreach inst $insts {
    set_dont_touch [get_cells [$inst getName]]
  }
}

# Ties the given pins in groups of at most the fanout limit, one tie cell
# and one net a group, each tie at the place given for its group.
proc spare_tie {prefix kind pins places} {
  set master_name [expr {$kind eq "high" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
  set output [expr {$kind eq "high" ? "L_HI" : "L_LO"}]
  set ties {}
  set block [ord::get_db_block]
  for {set first 0} {$first < [llength $pins]} {incr first $::spare_fanout} {
    set index [expr {$first / $::spare_fanout}]
    lassign [lindex $places [expr {min($index, [llength $places] - 1)}]] x y
    set count 0
    set name ${prefix}_[spare_short_name $master_name]
    while {[$block findInst ${name}_$count] ne "NULL"} {
      incr count
    }
    set tie [spare_instance $master_name ${name}_$count $x $y]
    set net [odb::dbNet_create $block ${prefix}_${kind}_$count]
    [$tie findITerm $output] connect $net
    foreach iterm [lrange $pins $first [expr {$first + $::spare_fanout - 1}]] {
      $iterm connect $net
    }
    set_dont_touch [get_nets [$net getName]]
    lappend ties $tie
  }
  return $ties
}

# Input pins of an instance that the ties hold, by tie kind: the reset of
# a flop high, every other input but the clock low.
proc spare_inputs {inst} {
  set low {}
  set high {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    switch [[$iterm getMTerm] getName] {
      CLK     { }
      RESET_B { lappend high $iterm }
      default { lappend low $iterm }
    }
  }
  return [list $low $high]
}

# ----------------------------------------------------------------------------
# Logic, ties and diodes
# ----------------------------------------------------------------------------

# The logic cells stand in three rows about the cluster's centre row, the
# widest first, each into the shortest row; the flops follow in the rows
# above and below. Each row's ties close its east end.
proc place_spare_logic {} {
  set dbu [spare_dbu]
  set row_pitch [expr {round(3.78 * $dbu)}]
  set masters [lsort -command {apply {{a b} {expr {[spare_width $b] - [spare_width $a]}}}} [spare_masters 0]]
  set rows [dict create -1 {} 0 {} 1 {}]
  foreach master_name $masters {
    set shortest ""
    foreach offset [dict keys $rows] {
      set width 0
      foreach placed [dict get $rows $offset] {
        incr width [spare_width $placed]
      }
      if {$shortest eq "" || $width < $shortest_width} {
        set shortest $offset
        set shortest_width $width
      }
    }
    dict lappend rows $shortest $master_name
  }

  set half_width 0
  foreach master_name [spare_masters 1] {
    set half_width [expr {max($half_width, ([spare_width $master_name] + [spare_width sg13g2_tielo]) / 2)}]
  }
  foreach offset [dict keys $rows] {
    set width [spare_width sg13g2_tielo]
    foreach master_name [dict get $rows $offset] {
      incr width [spare_width $master_name]
    }
    set half_width [expr {max($half_width, $width / 2)}]
  }
  set spans [spare_strap_spans]

  set cells 0
  set clusters 0
  foreach cluster [spare_clusters] {
    lassign $cluster prefix x y
    if {[llength $spans] > 0} {
      set clear [spare_clear_x $x $half_width $spans]
      if {$clear eq ""} {
        utl::error FLW 1031 "$prefix: no place clear of the straps."
      }
      if {$clear != $x} {
        utl::info FLW 1032 [format "%s: moved %.2f um to clear the straps." $prefix [expr {double($clear - $x) / $dbu}]]
      }
      set x $clear
    }

    set low {}
    set places {}
    set insts {}
    set counts [dict create]
    foreach offset [lsort -integer [dict keys $rows]] {
      set cell_x [expr {$x - $half_width}]
      set cell_y [expr {$y + $offset * $row_pitch}]
      foreach master_name [dict get $rows $offset] {
        set short [spare_short_name $master_name]
        set index [expr {[dict exists $counts $short] ? [dict get $counts $short] : 0}]
        dict set counts $short [expr {$index + 1}]
        set inst [spare_instance $master_name ${prefix}_${short}_$index $cell_x $cell_y]
        lappend insts $inst
        lappend low {*}[lindex [spare_inputs $inst] 0]
        incr cell_x [spare_width $master_name]
        incr cells
      }
      lappend places [list $cell_x $cell_y]
    }
    set ties [spare_tie $prefix low $low $places]
    spare_keep [concat $insts $ties]
    incr cells [llength $ties]
    incr clusters
  }
  global_connect
  utl::info FLW 1033 "Spare logic: $cells cells in $clusters clusters."
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
