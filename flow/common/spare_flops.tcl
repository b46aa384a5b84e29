# ============================================================================
# spare_flops.tcl
# Spare flops on clock leaves after the tree
# ============================================================================

source [file join [file dirname [info script]] spares.tcl]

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
# nearest the cluster. Of the free-running leaves within 150 um with room
# under the fanout limit, the one whose sinks arrive nearest to the
# clock's mean takes it, so the flop is a balanced sink. Where none lies
# that near, the cluster gets a leaf buffer of its own for its flops, on a
# branch within 300 um (then 600 and 1200 um) whose new leaf arrives within
# 0.1 ns (0.2 and 0.3 ns) of the mean, and no other cluster joins it. A
# gated leaf within 150 um, any leaf with room within 300 um and a leaf
# buffer on any branch within 1200 um follow. A longer stub on a leaf, or
# a leaf shared by clusters 200 um apart, left clock edges of 174 ps at
# sign-off's typical corner, over its 150 ps.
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
    set own_leaf ""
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
      set net [spare_best_leaf $x $y $nearest $mean $places free 150]
      if {$net eq ""} {
        set net $own_leaf
      }
      foreach {reach tolerance} {300 0.1 600 0.2 1200 0.3} {
        if {$net ne ""} {
          break
        }
        set net [spare_new_leaf $prefix $x $y $nearest $mean $scene $branches $reach $tolerance]
        if {$net ne ""} {
          set buffer [[spare_driver $net] getInst]
          set branch [[$buffer findITerm A] getNet]
          lassign [dict get $branches $branch] clock loads branch_x branch_y sum leaves master
          dict set branches $branch [list $clock [expr {$loads + 1}] $branch_x $branch_y $sum $leaves $master]
          set own_leaf $net
          set own_sinks 0
          lappend insts $buffer
        }
      }
      if {$net eq ""} {
        set net [spare_best_leaf $x $y $nearest $mean $places gated 150]
      }
      if {$net eq ""} {
        set net [spare_best_leaf $x $y $nearest $mean $places {free gated} 300]
      }
      if {$net eq ""} {
        set net [spare_new_leaf $prefix $x $y $nearest $mean $scene $branches 1200 1.0]
        if {$net ne ""} {
          set buffer [[spare_driver $net] getInst]
          set branch [[$buffer findITerm A] getNet]
          lassign [dict get $branches $branch] clock loads branch_x branch_y sum leaves master
          dict set branches $branch [list $clock [expr {$loads + 1}] $branch_x $branch_y $sum $leaves $master]
          set own_leaf $net
          set own_sinks 0
          lappend insts $buffer
        }
      }
      if {$net eq ""} {
        utl::error FLW 1036 "$prefix: no leaf or branch of $nearest for a spare flop within 1200 um."
      }
      [$flop findITerm CLK] connect $net
      if {$net eq $own_leaf} {
        incr own_sinks
        set sinks [expr {$own_sinks - 1}]
        set kind free
        set clock $nearest
        set leaf_x $x
        set leaf_y $y
      } else {
        lassign [dict get $places $net] clock sinks leaf_x leaf_y arrival kind
        dict set places $net [list $clock [expr {$sinks + 1}] $leaf_x $leaf_y $arrival $kind]
      }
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
# within the reach (um) that has room for another leaf, with the master of
# the branch's leaf buffers. Up to twelve branches, in the order of their
# leaves' mean arrival, are each tried and measured, since a branch far
# from its driver arrives late, and the one whose new leaf arrives nearest
# to the clock's mean is kept if it lies within the tolerance (ns).
# Returns the leaf net, or "".
proc spare_new_leaf {prefix x y clock mean scene branches reach tolerance} {
  set block [ord::get_db_block]
  set dbu [spare_dbu]
  set ranked {}
  dict for {branch entry} $branches {
    lassign $entry branch_clock loads branch_x branch_y sum leaves master
    if {$branch_clock eq $clock && $loads < $::spare_fanout &&
        abs($branch_x - $x) + abs($branch_y - $y) <= $reach * $dbu} {
      lappend ranked [list $branch [expr {abs($sum / $leaves - $mean)}] $master]
    }
  }
  set best ""
  foreach entry [lrange [lsort -real -index 1 $ranked] 0 11] {
    lassign $entry branch offset master
    set net [spare_leaf_buffer $prefix $x $y $master $branch]
    set arrival [lindex [spare_arrival [[[spare_driver $net] getInst] findITerm X] $scene] 1]
    if {$arrival ne "" && ($best eq "" || abs($arrival - $mean) < $best_offset)} {
      set best [list $branch $master]
      set best_offset [expr {abs($arrival - $mean)}]
      set best_arrival $arrival
    }
    odb::dbInst_destroy [[spare_driver $net] getInst]
    odb::dbNet_destroy $net
  }
  if {$best eq "" || $best_offset > $tolerance} {
    return ""
  }
  lassign $best branch master
  set net [spare_leaf_buffer $prefix $x $y $master $branch]
  utl::info FLW 1039 [format "%s: leaf buffer %s_clkbuf_0 (%s) on %s, %.3f ns from the mean." $prefix \
    $prefix $master [$branch getName] [expr {$best_arrival - $mean}]]
  return $net
}

proc spare_leaf_buffer {prefix x y master branch} {
  set buffer [spare_instance $master ${prefix}_clkbuf_0 $x $y]
  set net [odb::dbNet_create [ord::get_db_block] ${prefix}_clock_0]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $branch
  [$buffer findITerm X] connect $net
  estimate_parasitics -placement
  return $net
}

# The leaf with room within the reach (um) of the given kinds whose sinks
# arrive nearest to the mean, or "".
proc spare_best_leaf {x y clock mean places kinds reach} {
  set dbu [spare_dbu]
  set best ""
  dict for {net entry} $places {
    lassign $entry leaf_clock sinks leaf_x leaf_y arrival kind
    if {$leaf_clock eq $clock && $sinks < $::spare_fanout && $kind in $kinds &&
        abs($leaf_x - $x) + abs($leaf_y - $y) <= $reach * $dbu &&
        ($best eq "" || abs($arrival - $mean) < $best_offset)} {
      set best $net
      set best_offset [expr {abs($arrival - $mean)}]
    }
  }
  return $best
}
