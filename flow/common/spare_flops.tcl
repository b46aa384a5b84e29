# ============================================================================
# spare_flops.tcl
# Spare flops as sinks of the clock tree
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

# ----------------------------------------------------------------------------
# Before the tree
# ----------------------------------------------------------------------------

# The flops of each cluster stand in the rows above and below its logic,
# with RESET_B held high and D, SCD and SCE low by ties of the cluster,
# and CLK on the clk_core net at the port, ahead of every clock gate. The
# tree builder then takes them as sinks of the free-running tree, in
# leaves of at most 8 that it balances with the other registers. A flop
# joined to a built leaf afterwards, or given a leaf buffer of its own,
# arrived up to 0.62 ns after the clock's mean at the top and took the
# flat skew to 0.697 ns (run back_top_56). The tree builder stops on a
# dont_touch flop, so they are kept only once the tree is built.
proc place_spare_flops {} {
  set block [ord::get_db_block]
  set clock_net [[$block findBTerm clk_core] getNet]
  set row_pitch [expr {round(3.78 * [spare_dbu])}]
  set masters [spare_masters 1]
  set flops 0
  foreach cluster [spare_clusters] {
    lassign $cluster prefix
    if {[$block findInst ${prefix}_tielo_0] eq "NULL"} {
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
    set index 0
    foreach master_name $masters {
      set offset [expr {($index % 2 ? 1 : -1) * (2 + $index / 2)}]
      set cell_x [expr {$x - [spare_width $master_name] / 2}]
      set cell_y [expr {$y + $offset * $row_pitch - $row_pitch / 2}]
      set flop [spare_instance $master_name ${prefix}_[spare_short_name $master_name]_$index $cell_x $cell_y]
      lassign [spare_inputs $flop] flop_low flop_high
      lappend low {*}$flop_low
      lappend high {*}$flop_high
      lappend tie_places [list [expr {$cell_x + [spare_width $master_name]}] $cell_y]
      [$flop findITerm CLK] connect $clock_net
      incr flops
      incr index
    }
    spare_keep [concat [spare_tie $prefix low $low $tie_places] \
      [spare_tie $prefix high $high [lrange $tie_places end end]]]
  }
  global_connect
  detailed_placement
  utl::info FLW 1038 "Spare flops: $flops on [$clock_net getName], ahead of the clock tree."
}

# ----------------------------------------------------------------------------
# After the tree
# ----------------------------------------------------------------------------

# Kept from repair and removal, and measured against the mean arrival of
# the other clk_core registers.
proc keep_spare_flops {} {
  set block [ord::get_db_block]
  set scene [[lindex [sta::scenes] 0] name]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set sum 0.0
  set count 0
  set spares {}
  foreach inst [$block getInsts] {
    if {![spare_is_flop [[$inst getMaster] getName]]} {
      continue
    }
    if {[string match spare_* [$inst getName]]} {
      lappend spares $inst
      continue
    }
    set arrival [spare_arrival [$inst findITerm CLK] $scene]
    if {[lindex $arrival 0] eq "clk_core"} {
      set sum [expr {$sum + [lindex $arrival 1]}]
      incr count
    }
  }
  set mean [expr {$sum / $count}]
  set worst 0.0
  foreach inst $spares {
    set arrival [spare_arrival [$inst findITerm CLK] $scene]
    if {[lindex $arrival 0] ne "clk_core"} {
      utl::error FLW 1036 "[$inst getName]: CLK takes no clk_core edge."
    }
    set worst [expr {max($worst, abs([lindex $arrival 1] - $mean))}]
    set_dont_touch [get_cells [$inst getName]]
  }
  utl::info FLW 1037 [format "Spare flops: %d kept, each at most %.3f ns from the clk_core mean of %.3f ns." \
    [llength $spares] $worst $mean]
}
