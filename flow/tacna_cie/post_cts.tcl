# ============================================================================
# post_cts.tcl
# Top registers balanced to the partitions' clock latency
# ============================================================================

# The tree is built for the registers as if the partitions' clock pins
# were registers too. The skew is measured flat across every register of
# both levels, and the top's own leaves spread by about 0.3 ns. The
# partitions' pins first get trunks of their own from the port. Delay
# cells then lift the early leaves of the top's registers towards the late
# ones, once in front of a tree cell where every leaf below it lags, and
# move each branch of the tree until the centres of their arrival windows
# meet: a top branch that holds no partition pin, or a partition pin with
# its window from the view's min and max clock tree path.
set block [ord::get_db_block]
set ::scene [lindex [lmap scene [sta::scenes] { $scene name }] 0]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Partition latency
# ----------------------------------------------------------------------------

# The view gives the path by input slew; its first entry, at the sharpest
# edge, is within a few tens of ps of the tree's.
set view [lsearch -inline -glob $::env(ADDITIONAL_SLOW_LIBS) */cie_partition_slow.lib]
set channel [open $view]
set text [read $channel]
close $channel
foreach kind {min max} {
  set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\([^)]*\) \{[^\}]*?values\("\s*([-\d.]+)} $kind]
  if {![regexp $pattern $text -> latency($kind)]} {
    utl::error FLW 970 "$view gives no ${kind}_clock_tree_path for clk_core."
  }
}
utl::info FLW 971 [format "Partition clock tree path %.3f to %.3f ns (%s)." $latency(min) $latency(max) $view]

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_partition {iterm} {
  return [expr {[[[$iterm getInst] getMaster] getName] eq "cie_partition"}]
}

proc is_tree_cell {iterm} {
  return [expr {[[$iterm getMTerm] getName] in {A CLK} && [regexp {^sg13g2_(buf|inv|slgcp)} \
    [[[$iterm getInst] getMaster] getName]]}]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Behind the tree's inverters a pin falls at the rising clock edge, so the
# falling figures stand where the rising ones are missing.
proc arrival {iterm} {
  with_output_to_variable text [list report_arrival -scene $::scene -digits 5 [get_pins [pin_name $iterm]]]
  if {[regexp {\(clk_core \^\) r (-?\d[\d.]*):(-?\d[\d.]*)} $text -> early late]
      || [regexp {\(clk_core \^\) r \S+ f (-?\d[\d.]*):(-?\d[\d.]*)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# A handle is a tree pin with the window of its sinks' arrivals, kept as
# offsets from the arrival at the pin, which a delay in front of it moves
# alone.
proc handle {iterm label sinks} {
  set base [arrival $iterm]
  if {$base eq ""} {
    return {}
  }
  set offsets {}
  foreach sink $sinks {
    set value [arrival $sink]
    if {$value ne ""} {
      lappend offsets [expr {$value - $base}]
    }
  }
  if {[llength $offsets] == 0} {
    return {}
  }
  return [list $iterm $label [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}

proc centre {handle} {
  lassign $handle iterm label early late
  return [expr {[arrival $iterm] + ($early + $late) / 2.0}]
}

# Delay cells go in front of the handle's pin, or in front of the pin that
# a fifth entry names: a partition's branch takes them ahead of the last
# buffer of its trunk, so that the partition's clock pin keeps the sharp
# edge at which its view's clock tree path is read. A delay cell driving
# the pin itself gave the partition a slow edge, and its inner tree ran
# 0.13 ns later than the view's figure (back_top_9).
proc insert_pin {handle} {
  if {[llength $handle] > 4} {
    return [lindex $handle 4]
  }
  return [lindex $handle 0]
}

# Tree cells below a pin and the register and SRAM clock pins that each
# drives directly, with a count of the partition pins below.
proc walk {iterm} {
  set drivers {}
  set partitions 0
  set pending [list $iterm]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    if {[is_partition $current]} {
      incr partitions
      continue
    }
    set sinks {}
    foreach load [loads_of [output_of [$current getInst]]] {
      if {[is_partition $load]} {
        incr partitions
      } elseif {[is_tree_cell $load]} {
        lappend pending $load
      } else {
        lappend sinks $load
      }
    }
    if {[llength $sinks] > 0} {
      lappend drivers [list $current $sinks]
    }
  }
  return [list $drivers $partitions]
}

# Names of the leaf pins below a tree pin, the pin itself included where
# its cell drives registers directly.
proc leaves_below {iterm} {
  set below {}
  set drives 0
  foreach load [loads_of [output_of [$iterm getInst]]] {
    if {[is_tree_cell $load]} {
      lappend below {*}[leaves_below $load]
    } elseif {![is_partition $load]} {
      set drives 1
    }
  }
  if {$drives} {
    lappend below [pin_name $iterm]
  }
  return $below
}

# ----------------------------------------------------------------------------
# Delay cells
# ----------------------------------------------------------------------------

# Cells are chosen from the delays that each adds in front of a pin, so
# that the sum comes nearest to the gap.
set ::delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
set ::added 0

proc take_out {inst} {
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm X] getNet]
  foreach iterm [loads_of $output_net] {
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}

# Returns the new cell's name; the timer's handle does not outlive a cell
# that is taken out again.
proc put_in {cell name location} {
  set delay [get_full_name [insert_buffer -buffer_cell $cell -load_pins [get_pins $name] -location $location \
    -buffer_name clock_balance -net_name clock_balance]]
  estimate_parasitics -placement
  return $delay
}

# The delay that each cell adds in front of the handle's pin, in ns.
proc cell_delays {handle} {
  set block [ord::get_db_block]
  set name [pin_name [insert_pin $handle]]
  set before [centre $handle]
  set delays {}
  foreach cell $::delay_cells {
    set delay [put_in $cell $name [location $handle]]
    lappend delays $cell [expr {[centre $handle] - $before}]
    take_out [$block findInst $delay]
    estimate_parasitics -placement
  }
  return $delays
}

proc location {handle} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [[insert_pin $handle] getAvgXY] found x y
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Cells whose delays, from the given table, bring a gap nearest to zero:
# every mix of up to 12 cells is tried, and of the mixes that come within
# the tolerance of the nearest the one with fewest cells wins. Taking the
# nearest cell first, and then the nearest to what was left, put two
# partitions' branches 0.14 ns past their target (back_top_9).
proc plan {gap delays {tolerance 0.001}} {
  set names [dict keys $delays]
  set mixes {}
  set nearest [expr {abs($gap) - 0.005}]
  set counts [lrepeat [llength $names] 0]
  while {1} {
    set sum 0.0
    set total 0
    foreach name $names count $counts {
      set sum [expr {$sum + $count * [dict get $delays $name]}]
      incr total $count
    }
    set left [expr {abs($gap - $sum)}]
    if {$total > 0 && $left < abs($gap) - 0.005} {
      lappend mixes [list $left $total $counts]
      set nearest [expr {min($nearest, $left)}]
    }
    # next mix, counting up with at most 12 cells in all
    set index 0
    while {$index < [llength $names]} {
      lset counts $index [expr {[lindex $counts $index] + 1}]
      if {[tcl::mathop::+ {*}$counts] <= 12} {
        break
      }
      lset counts $index 0
      incr index
    }
    if {$index == [llength $names]} {
      break
    }
  }

  set best {}
  set best_left 0.0
  set best_count 0
  foreach mix $mixes {
    lassign $mix left total counts
    if {$left > $nearest + $tolerance} {
      continue
    }
    if {$best eq {} || $total < $best_count || ($total == $best_count && $left < $best_left)} {
      set best {}
      foreach name $names count $counts {
        lappend best {*}[lrepeat $count $name]
      }
      set best_left $left
      set best_count $total
    }
  }
  return $best
}

# Puts the planned cells in one by one and stops at the first that takes
# the pin further from the target.
proc delay_by {handle target cells} {
  set block [ord::get_db_block]
  foreach cell $cells {
    set gap [expr {abs($target - [centre $handle])}]
    set delay [put_in $cell [pin_name [insert_pin $handle]] [location $handle]]
    if {abs($target - [centre $handle]) >= $gap} {
      take_out [$block findInst $delay]
      estimate_parasitics -placement
      return
    }
    set_dont_touch [get_cells $delay]
    incr ::added
  }
}

# A branch measures its own delays, since the load behind its pin differs
# from branch to branch. A cell put in front of another delay cell drives a
# lighter load than the branch, so a planned mix falls short of the sum of
# its measured delays: the branch is measured and planned again until the
# gap stops shrinking. In one round the top's branches stopped 0.1 to
# 0.4 ns short of the target (back_top_24).
proc delay_to {handle target} {
  for {set round 0} {$round < 4} {incr round} {
    set gap [expr {abs($target - [centre $handle])}]
    delay_by $handle $target [plan [expr {$target - [centre $handle]}] [cell_delays $handle]]
    if {abs($target - [centre $handle]) > $gap - 0.01} {
      return
    }
  }
}

# Shared lifts, from the branch's pin down. Where every leaf below a tree
# pin is more than the threshold short of the level, the smallest of their
# gaps goes in front of that pin once, and the pins below are visited
# with what is left. A pin with a single leaf below is left to the leaf
# pass. Leaves are measured again at every pin, since each cell above
# moves them.
proc share {iterm level threshold leaf_at} {
  set below [leaves_below $iterm]
  set gaps {}
  foreach name $below {
    if {![dict exists $leaf_at $name]} {
      set gaps {}
      break
    }
    lappend gaps [expr {$level - [centre [dict get $leaf_at $name]]}]
  }
  if {[llength $gaps] > 1 && [tcl::mathfunc::min {*}$gaps] > $threshold} {
    set gap [tcl::mathfunc::min {*}$gaps]
    set node [list $iterm node 0.0 0.0]
    if {$::delays eq {}} {
      set ::delays [cell_delays $node]
    }
    set before $::added
    delay_by $node [expr {[centre $node] + $gap}] [plan $gap $::delays $::lift_tolerance]
    if {$::added > $before} {
      incr ::shared
      foreach name $below {
        dict set ::shared_leaves $name 1
      }
    }
  }
  foreach load [loads_of [output_of [$iterm getInst]]] {
    if {[is_tree_cell $load]} {
      share $load $level $threshold $leaf_at
    }
  }
}

# ----------------------------------------------------------------------------
# Partition trunks
# ----------------------------------------------------------------------------

# The tree builder hangs the partitions' clock pins as deep in the tree as
# the registers, where the top's share of the insertion is 2.0 ns. Each pin
# leaves the tree for a chain of its own from the clock port: east along
# the port's row to 30 um short of the partition column, then north or
# south, one strong buffer every 250 um. Cells that land in a keep-out are
# moved out by the legalizer.
source [file join $::env(FLOW_COMMON) dangling.tcl]

set dbu [$block getDbUnitsPerMicron]
set trunk_pitch [expr {round(250.0 * $dbu)}]
set trunk_master [[ord::get_db] findMaster sg13g2_buf_8]
set port [$block findBTerm clk_core]
set port_net [$port getNet]
set port_box [$port getBBox]
set start [list [$port_box xMax] [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cie_partition"} {
    lappend partitions $inst
  }
}
foreach inst $partitions {
  set pin [$inst findITerm clk_core]
  set tree_net [$pin getNet]
  $pin disconnect
  remove_dangling $tree_net

  lassign [$pin getAvgXY] found pin_x pin_y
  set column_x [expr {[[$inst getBBox] xMin] - round(30.0 * $dbu)}]
  set corners [list $start [list $column_x [lindex $start 1]] [list $column_x $pin_y] [list $pin_x $pin_y]]

  # Points every pitch along the three legs of the path
  set points {}
  set walked 0
  foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    for {set along [expr {$trunk_pitch - $walked}]} {$along < $length} {incr along $trunk_pitch} {
      set share [expr {double($along) / $length}]
      lappend points [list [expr {round($x0 + $share * ($x1 - $x0))}] [expr {round($y0 + $share * ($y1 - $y0))}]]
    }
    set walked [expr {($walked + $length) % $trunk_pitch}]
  }

  set net $port_net
  set index 0
  foreach point $points {
    set name "[$inst getName]_clock_trunk_$index"
    set buffer [odb::dbInst_create $block $trunk_master "${name}_buffer"]
    $buffer setLocation {*}$point
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block $name]
    [$buffer findITerm X] connect $net
    set_dont_touch [get_cells "${name}_buffer"]
    incr index
  }
  $pin connect $net
  utl::info FLW 976 "[$inst getName]: clock trunk of $index buffers from the port."
}
global_connect
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Branches
# ----------------------------------------------------------------------------

set branches {}
set ::freed {}
set shared_total 0
set leaf_total 0
set pending [loads_of [[$block findBTerm clk_core] getNet]]
while {[llength $pending] > 0} {
  set pending [lassign $pending iterm]
  if {[is_partition $iterm]} {
    # The trunk's last buffer is freed while delay cells go in front of it.
    set last_buffer [[[$iterm getNet] getFirstOutput] getInst]
    unset_dont_touch [get_cells [$last_buffer getName]]
    lappend ::freed [$last_buffer getName]
    lappend branches [list $iterm partition $latency(min) $latency(max) [$last_buffer findITerm A]]
    continue
  }
  lassign [walk $iterm] drivers partitions
  if {$partitions > 0} {
    lappend pending {*}[loads_of [output_of [$iterm getInst]]]
    continue
  }

  set leaves {}
  set sinks {}
  foreach driver $drivers {
    lassign $driver pin pins
    set leaf [handle $pin leaf $pins]
    if {$leaf ne {}} {
      lappend leaves [list [centre $leaf] $leaf]
      lappend sinks {*}$pins
    }
  }
  if {[llength $leaves] == 0} {
    continue
  }

  # Leaves more than 0.08 ns ahead of the branch's 90th percentile rise
  # to it, first by the lifts that they share and then each alone. Every
  # cell drives one tree cell's input, so the delays measured at the first
  # pin serve the branch, and a second leaf pass takes up what the first
  # left. A higher threshold does not save cells, because one leaf near
  # the level then keeps its whole subtree from a shared lift.
  set leaves [lsort -real -index 0 $leaves]
  set level [lindex $leaves [expr {[llength $leaves] * 9 / 10}] 0]
  set threshold 0.08

  # A lift takes the fewest cells that come within 0.02 ns of the nearest
  # mix, well inside the threshold. At the slow corner six sg13g2_buf_2
  # and one sg13g2_dlygate4sd3_1 both add about 0.6 ns, and the first mix
  # draws about twice the power.
  set ::lift_tolerance 0.02
  set leaf_at {}
  foreach entry $leaves {
    set leaf [lindex $entry 1]
    dict set leaf_at [pin_name [lindex $leaf 0]] $leaf
  }
  set ::delays {}
  set ::shared 0
  set ::shared_leaves {}
  set first_cell $::added
  share $iterm $level $threshold $leaf_at
  set shared_cells [expr {$::added - $first_cell}]

  set lifted {}
  set first_cell $::added
  for {set pass 0} {$pass < 2} {incr pass} {
    foreach entry $leaves {
      set leaf [lindex $entry 1]
      set value [centre $leaf]
      if {$value >= $level - $threshold} {
        continue
      }
      if {$::delays eq {}} {
        set ::delays [cell_delays $leaf]
      }
      set before $::added
      delay_by $leaf $level [plan [expr {$level - $value}] $::delays $::lift_tolerance]
      if {$::added > $before} {
        dict set lifted [lindex $leaf 0] 1
      }
    }
  }
  set leaf_cells [expr {$::added - $first_cell}]
  incr shared_total $shared_cells
  incr leaf_total $leaf_cells
  utl::info FLW 977 [format "Branch %s: %d shared lifts of %d cells over %d leaves." [pin_name $iterm] \
    $::shared $shared_cells [dict size $::shared_leaves]]
  utl::info FLW 975 [format "Branch %s: %d leaves, %d lifted alone by %d cells towards %.3f ns." [pin_name $iterm] \
    [llength $leaves] [dict size $lifted] $leaf_cells $level]
  set branch [handle $iterm "[llength $sinks] sinks" $sinks]
  if {$branch ne {}} {
    lappend branches $branch
  }
}

set target 0.0
foreach branch $branches {
  set target [expr {max($target, [centre $branch])}]
}
utl::info FLW 972 [format "%d clock branches, target centre %.3f ns." [llength $branches] $target]

foreach branch $branches {
  set before [centre $branch]
  delay_to $branch $target
  utl::info FLW 973 [format "Branch %s (%s): window %.3f to %.3f ns, centre %.3f ns, now %.3f ns." \
    [pin_name [lindex $branch 0]] [lindex $branch 1] [lindex $branch 2] [lindex $branch 3] $before [centre $branch]]
}
foreach name $::freed {
  set_dont_touch [get_cells $name]
}
utl::info FLW 974 [format "Clock balance: %d cells, %d in shared lifts, %d at single leaves, %d at branches." \
  $::added $shared_total $leaf_total [expr {$::added - $shared_total - $leaf_total}]]

# Spare flops kept ahead of timing repair
source [file join $::env(FLOW_COMMON) spare_flops.tcl]
keep_spare_flops

source [file join $::env(FLOW_COMMON) repair_after_tree.tcl]
