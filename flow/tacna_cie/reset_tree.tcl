# ============================================================================
# reset_tree.tcl
# Balanced buffer tree on the core reset
# ============================================================================

# The synchronized core reset reaches about 3,300 registers along the whole
# west column. Placement repair strings its buffers into one chain that
# winds past every group of loads, 60 buffers deep to the south end, which
# missed recovery by 0.72 ns (back_top_39). The chain goes and the net is
# built again as a tree from the synchronizer's bypass gate, with loads
# split in halves across their longer side until each group fits the
# fanout limit.

source [file join $::env(FLOW_COMMON) query.tcl]

set block [ord::get_db_block]
set fanout 8

proc reset_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Root
# ----------------------------------------------------------------------------

# The second stage's output passes one gate, the scan bypass, and that
# gate's output is the reset net. Where the stage also starts a scan
# segment, placement repair can put a slew buffer before the gate, so the
# search passes buffers.
set stage ""
foreach inst [$block getInsts] {
  if {[string match {u_core_reset/second_stage*} [plain_path $inst]]} {
    set stage $inst
  }
}
if {$stage eq ""} {
  utl::error FLW 980 "No second stage of u_core_reset."
}
set bypass ""
set nets [list [[reset_output $stage] getNet]]
while {$bypass eq "" && [llength $nets] > 0} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master_name [[[$iterm getInst] getMaster] getName]
    if {[regexp {^sg13g2_or2} $master_name]} {
      set bypass [$iterm getInst]
    } elseif {[regexp {^sg13g2_buf_} $master_name]} {
      lappend nets [[reset_output [$iterm getInst]] getNet]
    }
  }
}
if {$bypass eq ""} {
  utl::error FLW 981 "No scan bypass gate after [$stage getName]."
}
set root_net [[reset_output $bypass] getNet]

# ----------------------------------------------------------------------------
# Repair chain
# ----------------------------------------------------------------------------

set nets [list $root_net]
set chain {}
set sinks {}
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
      lappend chain $inst
      lappend nets [[reset_output $inst] getNet]
    } else {
      lappend sinks $iterm
    }
  }
}

foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $root_net
}
foreach inst $chain {
  set net [[reset_output $inst] getNet]
  odb::dbInst_destroy $inst
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

proc reset_groups {loads fanout span} {
  set count [llength $loads]
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count == 1 || ($count <= $fanout && max($width, $height) <= $span)} {
    return [list $loads]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set first [expr {$count <= $fanout ? $count / 2 : $fanout * ((($count + $fanout - 1) / $fanout + 1) / 2)}]
  return [concat [reset_groups [lrange $sorted 0 [expr {$first - 1}]] $fanout $span] \
    [reset_groups [lrange $sorted $first end] $fanout $span]]
}

set leaf_master  [[ord::get_db] findMaster sg13g2_buf_4]
set trunk_master [[ord::get_db] findMaster sg13g2_buf_8]
set tree {}

for {set level 0} {[llength [$root_net getITerms]] > $fanout + 1} {incr level} {
  set loads {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend loads [list $iterm $x $y]
  }

  # Leaf groups stay within 200 um; the trunk levels span the die.
  set master [expr {$level == 0 ? $leaf_master : $trunk_master}]
  set span [expr {$level == 0 ? 200 * [$block getDbUnitsPerMicron] : 1 << 40}]
  set index 0
  foreach group [reset_groups $loads $fanout $span] {
    set name "core_reset_tree_${level}_$index"
    set buffer [odb::dbInst_create $block $master ${name}_buffer]
    set group_net [odb::dbNet_create $block $name]
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign $load iterm x y
      $iterm disconnect
      $iterm connect $group_net
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm X] connect $group_net
    [$buffer findITerm A] connect $root_net
    lappend tree $buffer
    incr index
  }
}
utl::info FLW 982 "core reset: [llength $chain] repair cells replaced by a tree of [llength $tree] buffers in $level levels."

foreach buffer $tree {
  set_dont_touch [get_cells [$buffer getName]]
  set_dont_touch [get_nets [[[$buffer findITerm X] getNet] getName]]
}
global_connect
detailed_placement
