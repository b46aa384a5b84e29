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

# ----------------------------------------------------------------------------
# Flops
# ----------------------------------------------------------------------------

# Clock arrival in ns midway between early and late, at the rising edge.
proc spare_arrival {iterm scene} {
  set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  with_output_to_variable text [list report_arrival -scene $scene -digits 5 [get_pins $pin]]
  if {[regexp {\((\S+) \^\) r (-?\d[\d.]*):(-?\d[\d.]*)} $text -> clock early late]} {
    return [list $clock [expr {($early + $late) / 2.0}]]
  }
  return {}
}

proc spare_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# A leaf is a clock net that only clock pins of flops load, reached from
# a clock port through buffers, pairs of inverters and clock gates, so the
# flop sees the port's rising edge. Returns "" for a net that is no leaf,
# "gated" behind a clock gate, else "free".
proc spare_leaf_kind {net} {
  set driver [spare_driver $net]
  if {$driver eq "" || [[$driver getInst] isDoNotTouch]} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver && !([spare_is_flop [[[$iterm getInst] getMaster] getName]] &&
                               [[$iterm getMTerm] getName] eq "CLK")} {
      return ""
    }
  }
  set inverted 0
  set kind free
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [expr {$inverted ? "" : $kind}]
    }
    set driver [spare_driver $net]
    if {$driver eq "" || ![regexp {^sg13g2_(buf|dlygate|inv|slgcp)} [[[$driver getInst] getMaster] getName] -> cell]} {
      return ""
    }
    set inverted [expr {$inverted ^ ($cell eq "inv")}]
    if {$cell eq "slgcp"} {
      set kind gated
      set net [[[$driver getInst] findITerm CLK] getNet]
    } else {
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Each spare flop joins a leaf of the local clock, the clock of the leaf
# nearest the cluster. Of the leaves of that clock with a free place under
# the fanout limit and within reach, the one whose sinks arrive nearest to
# the clock's mean takes it, so the flop is a balanced sink. The reach is
# 150 um where three leaves lie in it, else 300 um. Where no leaf with room
# lies within 300 um, the cluster gets a leaf of its own (spare_new_leaf),
# and failing that takes the best leaf with room within 600 um.
proc place_spare_flops {} {
  set block [ord::get_db_block]
  set dbu [spare_dbu]
  set scene [[lindex [sta::scenes] 0] name]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  # Leaves with their clock, sink count, place and mean arrival
  set leaves [dict create]
  set sums [dict create]
  set counts [dict create]
  set closed [dict create]
  foreach inst [$block getInsts] {
    if {![spare_is_flop [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set arrival [spare_arrival $clock_pin $scene]
    if {$arrival eq {}} {
      continue
    }
    lassign $arrival clock value
    dict incr counts $clock
    dict set sums $clock [expr {[dict exists $sums $clock] ? [dict get $sums $clock] + $value : $value}]
    set net [$clock_pin getNet]
    if {[dict exists $closed $net]} {
      continue
    }
    if {![dict exists $leaves $net]} {
      set kind [spare_leaf_kind $net]
      if {$kind eq ""} {
        dict set closed $net 1
        continue
      }
      dict set leaves $net [list $clock 0 0 0 0.0 $kind]
    }
    lassign [dict get $leaves $net] clock sinks sum_x sum_y sum_arrival kind
    lassign [$clock_pin getAvgXY] found x y
    dict set leaves $net [list $clock [expr {$sinks + 1}] [expr {$sum_x + $x}] [expr {$sum_y + $y}] \
      [expr {$sum_arrival + $value}] $kind]
  }
  set means [dict create]
  dict for {clock sum} $sums {
    dict set means $clock [expr {$sum / [dict get $counts $clock]}]
  }
  set places [dict create]
  dict for {net entry} $leaves {
    lassign $entry clock sinks sum_x sum_y sum_arrival kind
    dict set places $net [list $clock $sinks [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}] \
      [expr {$sum_arrival / $sinks}] $kind]
  }
  if {[dict size $places] == 0} {
    utl::error FLW 1034 "No clock leaf takes a spare flop."
  }

  # Branches: the nets that drive free leaves' buffers, with room for one
  # more leaf, the leaf buffer's master and the mean arrival of its leaves
  set branches [dict create]
  dict for {net entry} $places {
    lassign $entry clock sinks leaf_x leaf_y arrival kind
    set buffer [[spare_driver $net] getInst]
    set branch [[$buffer findITerm [expr {[$buffer findITerm A] eq "NULL" ? "CLK" : "A"}]] getNet]
    if {$kind ne "free" || ![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
      continue
    }
    if {$branch eq "NULL" || [spare_driver $branch] eq ""} {
      continue
    }
    if {![dict exists $branches $branch]} {
      lassign [[spare_driver $branch] getAvgXY] found branch_x branch_y
      dict set branches $branch [list $clock [expr {[llength [$branch getITerms]] - 1}] $branch_x $branch_y \
        0.0 0 [[$buffer getMaster] getName]]
    }
    lassign [dict get $branches $branch] clock loads branch_x branch_y sum leaves master
    dict set branches $branch [list $clock $loads $branch_x $branch_y [expr {$sum + $arrival}] \
      [expr {$leaves + 1}] $master]
  }

  set row_pitch [expr {round(3.78 * $dbu)}]
  set masters [spare_masters 1]
  set flops 0
  set worst 0.0
  foreach cluster [spare_clusters] {
    lassign $cluster prefix
    set logic [$block findInst ${prefix}_tielo_0]
    if {$logic eq "NULL"} {
      utl::error FLW 1035 "$prefix: no spare logic to join."
    }
    # The cluster's centre as its logic was placed
    set sum_x 0
    set sum_y 0
    set count 0
    foreach inst [$block getInsts] {
      if {[string match ${prefix}_* [$inst getName]]} {
        lassign [inst_centre $inst] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]

    set low {}
    set high {}
    set tie_places {}
    set insts {}
    set index 0
    foreach master_name $masters {
      set offset [expr {($index % 2 ? 1 : -1) * (2 + $index / 2)}]
      set cell_x [expr {$x - [spare_width $master_name] / 2}]
      set cell_y [expr {$y + $offset * $row_pitch - $row_pitch / 2}]
      set flop [spare_instance $master_name ${prefix}_[spare_short_name $master_name]_$index $cell_x $cell_y]
      lappend insts $flop
      lassign [spare_inputs $flop] flop_low flop_high
      lappend low {*}$flop_low
      lappend high {*}$flop_high
      lappend tie_places [list [expr {$cell_x + [spare_width $master_name]}] $cell_y]

      # Leaf of the local clock
      set nearest ""
      dict for {net entry} $places {
        lassign $entry clock sinks leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
          set nearest $clock
          set nearest_distance $distance
        }
      }
      set mean [dict get $means $nearest]
      set candidates {}
      foreach {kinds reach least} {free 150 3 free 300 1} {
        set candidates {}
        dict for {net entry} $places {
          lassign $entry clock sinks leaf_x leaf_y arrival kind
          if {$clock eq $nearest && $sinks < $::spare_fanout && $kind in $kinds &&
              abs($leaf_x - $x) + abs($leaf_y - $y) <= $reach * $dbu} {
            lappend candidates [list $net [expr {abs($arrival - $mean)}]]
          }
        }
        if {[llength $candidates] >= $least} {
          break
        }
      }
      if {[llength $candidates] == 0} {
        set net [spare_new_leaf $prefix $x $y $nearest $mean $scene $branches $places]
        if {$net eq ""} {
          dict for {leaf entry} $places {
            lassign $entry clock sinks leaf_x leaf_y arrival kind
            if {$clock eq $nearest && $sinks < $::spare_fanout && abs($leaf_x - $x) + abs($leaf_y - $y) <= 600 * $dbu &&
                ($net eq "" || abs($arrival - $mean) < $net_offset)} {
              set net $leaf
              set net_offset [expr {abs($arrival - $mean)}]
            }
          }
        }
        if {$net eq ""} {
          utl::error FLW 1036 "$prefix: no leaf of $nearest with room for a spare flop within 600 um."
        }
        if {[dict exists $places $net]} {
          set arrival [lindex [dict get $places $net] 4]
        } else {
          set buffer [[spare_driver $net] getInst]
          set branch [[$buffer findITerm A] getNet]
          lassign [dict get $branches $branch] clock loads branch_x branch_y sum leaves master
          dict set branches $branch [list $clock [expr {$loads + 1}] $branch_x $branch_y $sum $leaves $master]
          set arrival [expr {$sum / $leaves}]
          dict set places $net [list $clock 0 $x $y $arrival free]
          lappend insts $buffer
        }
        set candidates [list [list $net [expr {abs($arrival - $mean)}]]]
      }
      lassign [lindex [lsort -real -index 1 $candidates] 0] net offset_ns
      [$flop findITerm CLK] connect $net
      lassign [dict get $places $net] clock sinks leaf_x leaf_y arrival kind
      dict set places $net [list $clock [expr {$sinks + 1}] $leaf_x $leaf_y $arrival $kind]
      estimate_parasitics -placement
      set arrival [lindex [spare_arrival [$flop findITerm CLK] $scene] 1]
      set offset_ns [expr {abs($arrival - $mean)}]
      set worst [expr {max($worst, $offset_ns)}]
      utl::info FLW 1037 [format "%s: CLK on %s (%s %s, %d sinks, %.0f um away), %.3f ns from the mean of %.3f ns." \
        [$flop getName] [$net getName] $kind $clock [expr {$sinks + 1}] \
        [expr {double(abs($leaf_x - $x) + abs($leaf_y - $y)) / $dbu}] [expr {$arrival - $mean}] $mean]
      incr flops
      incr index
    }
    lappend insts {*}[spare_tie $prefix low $low $tie_places]
    lappend insts {*}[spare_tie $prefix high $high [lrange $tie_places end end]]
    spare_keep $insts
  }
  global_connect
  estimate_parasitics -placement
  utl::info FLW 1038 [format "Spare flops: %d, each at most %.3f ns from its clock's mean arrival." $flops $worst]
}

# A leaf buffer of its own for the cluster, at its centre, on a branch
# within 300 um that has room for another leaf, with the master of the
# branch's leaf buffers. The tree fills most of its leaves to the fanout
# limit, and in parts of the top's columns none within reach has room.
# Branches are tried in the order of their leaves' mean arrival, and the
# first whose new leaf arrives within 0.1 ns of the clock's mean is kept,
# since a branch far from its driver arrives late. A gated leaf with room
# within 300 um stands in where no branch serves. Returns the leaf net, or "".
proc spare_new_leaf {prefix x y clock mean scene branches places} {
  set block [ord::get_db_block]
  set dbu [spare_dbu]
  set ranked {}
  dict for {branch entry} $branches {
    lassign $entry branch_clock loads branch_x branch_y sum leaves master
    if {$branch_clock eq $clock && $loads < $::spare_fanout &&
        abs($branch_x - $x) + abs($branch_y - $y) <= 300 * $dbu} {
      lappend ranked [list $branch [expr {abs($sum / $leaves - $mean)}] $master]
    }
  }
  foreach entry [lrange [lsort -real -index 1 $ranked] 0 5] {
    lassign $entry branch offset master
    set buffer [spare_instance $master ${prefix}_clkbuf_0 $x $y]
    set net [odb::dbNet_create $block ${prefix}_clock_0]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $branch
    [$buffer findITerm X] connect $net
    estimate_parasitics -placement
    set arrival [lindex [spare_arrival [$buffer findITerm X] $scene] 1]
    if {$arrival ne "" && abs($arrival - $mean) <= 0.1} {
      utl::info FLW 1039 [format "%s: leaf buffer %s (%s) on %s, %.3f ns from the mean." $prefix \
        [$buffer getName] $master [$branch getName] [expr {$arrival - $mean}]]
      return $net
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
  set gated {}
  dict for {net entry} $places {
    lassign $entry leaf_clock sinks leaf_x leaf_y arrival kind
    if {$leaf_clock eq $clock && $kind eq "gated" && $sinks < $::spare_fanout &&
        abs($leaf_x - $x) + abs($leaf_y - $y) <= 300 * $dbu} {
      lappend gated [list $net [expr {abs($arrival - $mean)}]]
    }
  }
  if {[llength $gated] == 0} {
    return ""
  }
  return [lindex [lsort -real -index 1 $gated] 0 0]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
