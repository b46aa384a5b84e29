# ============================================================================
# scan_enable.tcl
# Balanced buffer tree on the scan enable
# ============================================================================

# scan_en is held constant in both modes, so placement repair only keeps
# its fanout within the limit, in a deep and uneven chain of buffers. The
# chain goes and the net is built again as a tree: loads are split in
# halves across their longer side until each group fits the fanout limit,
# each group behind a buffer at its centre, level by level up to the port.
# Splitting by place keeps a group on one side of a macro, where the top's
# bands of rows would join its west and east columns.

set block [ord::get_db_block]
set enable_port scan_en
set fanout      8

# ----------------------------------------------------------------------------
# Repair chain
# ----------------------------------------------------------------------------

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set port_net [[$block findBTerm $enable_port] getNet]
set nets [list [list $port_net 0]]
set chain {}
set sinks {}
while {[llength $nets] > 0} {
  set nets [lassign $nets entry]
  lassign $entry net inverted
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master_name]} {
      lappend chain $inst
      lappend nets [list [[output_iterm $inst] getNet] [expr {$inverted ^ [string match *inv* $master_name]}]]
    } elseif {$inverted} {
      utl::error FLW 960 "[$inst getName] takes $enable_port inverted."
    } else {
      lappend sinks $iterm
    }
  }
}

foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $port_net
}
foreach inst $chain {
  set net [[output_iterm $inst] getNet]
  odb::dbInst_destroy $inst
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# Groups of the full fanout but the last: each split keeps whole groups
# on its first side. A group wider than the span (dbu) is halved again, so
# that no leaf joins loads of the top's two columns; such a wire left the
# partitions' scan_en pins at 1.5 ns of slew.
proc split_groups {loads fanout span} {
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
  return [concat [split_groups [lrange $sorted 0 [expr {$first - 1}]] $fanout $span] \
    [split_groups [lrange $sorted $first end] $fanout $span]]
}

# Repair leaves the nets of a port under case analysis alone, so the tree
# must keep the slew limit by itself: sg13g2_buf_2 leaves reached 1.06 ns
# at the top's slow corner. A level may name a stronger trunk cell in
# SCAN_ENABLE_TRUNK_CELL: on the top, a trunk sg13g2_buf_8 drove eight
# buffers over 2.8 mm of the west column with 1.026 ns of slew at sign-off's
# slow corner (run back_top_49).
set trunk_cell sg13g2_buf_8
if {[info exists ::env(SCAN_ENABLE_TRUNK_CELL)]} {
  set trunk_cell $::env(SCAN_ENABLE_TRUNK_CELL)
}
set leaf_master  [[ord::get_db] findMaster sg13g2_buf_4]
set trunk_master [[ord::get_db] findMaster $trunk_cell]
set tree {}

for {set level 0} {[llength [$port_net getITerms]] > $fanout} {incr level} {
  set loads {}
  foreach iterm [$port_net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend loads [list $iterm $x $y]
  }

  # Leaf groups stay within 200 um and trunk groups within 1,000 um.
  # Loads that no longer group within that span go to the spine below.
  set master [expr {$level == 0 ? $leaf_master : $trunk_master}]
  set span [expr {($level == 0 ? 200 : 1000) * [$block getDbUnitsPerMicron]}]
  set groups [split_groups $loads $fanout $span]
  if {[llength $groups] == [llength $loads]} {
    break
  }
  set index 0
  foreach group $groups {
    set name "${enable_port}_tree_${level}_$index"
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
    [$buffer findITerm A] connect $port_net
    lappend tree $buffer
    incr index
  }
}

# ----------------------------------------------------------------------------
# Spine from the port
# ----------------------------------------------------------------------------

# On the top the last trunk level stands along the whole die, and one net
# from the port's corner to it, or a trunk net over the die, broke the
# slew limit however strong the trunk (run back_top_51, and a move of the
# readout after back_top_52). A chain of trunk cells leaves the port
# instead. Each drives the loads within reach of it and the next link,
# which stands on the nearest load beyond, in a row.
set reach [expr {1000 * [$block getDbUnitsPerMicron]}]
lassign [[$block findBTerm $enable_port] getFirstPinLocation] found driver_x driver_y
set remaining {}
foreach iterm [$port_net getITerms] {
  lassign [$iterm getAvgXY] found x y
  lappend remaining [list $iterm $x $y]
}
set driver_net $port_net
set spine 0
while {[llength $remaining] > 0} {
  set sorted [lsort -integer -index 3 [lmap load $remaining {
    lassign $load iterm x y
    list $iterm $x $y [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
  }]]
  set near {}
  set far {}
  foreach load $sorted {
    if {[lindex $load 3] <= $reach && [llength $near] < $fanout} {
      lappend near $load
    } else {
      lappend far $load
    }
  }
  if {[llength $far] > 0 && [llength $near] == $fanout} {
    set far [linsert $far 0 [lindex $near end]]
    set near [lrange $near 0 end-1]
  }
  foreach load $near {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $driver_net
  }
  if {[llength $far] == 0} {
    break
  }
  lassign [lindex $far 0] iterm driver_x driver_y
  set name "${enable_port}_spine_$spine"
  set buffer [odb::dbInst_create $block $trunk_master ${name}_buffer]
  set spine_net [odb::dbNet_create $block $name]
  $buffer setLocation $driver_x $driver_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $driver_net
  [$buffer findITerm X] connect $spine_net
  lappend tree $buffer
  set driver_net $spine_net
  set remaining [lmap load $far { lrange $load 0 2 }]
  incr spine
}
utl::info FLW 961 "$enable_port: [llength $chain] repair cells replaced by a tree of [llength $tree] buffers in $level levels and $spine spine links."

# Later repairs would turn the tree back into a chain, or hang inverter
# pairs on its nets.
foreach buffer $tree {
  set_dont_touch [get_cells [$buffer getName]]
  set_dont_touch [get_nets [[[$buffer findITerm X] getNet] getName]]
}
global_connect
detailed_placement
