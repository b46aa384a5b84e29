# ============================================================================
# scan_enable.tcl
# Balanced buffer tree on the scan enable
# ============================================================================

# scan_en is held constant in both modes, so placement repair only keeps
# its fanout within the limit, in a deep and uneven chain of buffers. The
# chain goes and the net is built again as a tree: loads are taken in bands
# of rows and along each band in groups of the fanout limit, each group
# behind a buffer at its centre, level by level up to the port.

set block [ord::get_db_block]
set enable_port scan_en
set fanout      8
set band_height [expr {8 * 3.78}]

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

set dbu [$block getDbUnitsPerMicron]
set band [expr {round($band_height * $dbu)}]
set leaf_master  [[ord::get_db] findMaster sg13g2_buf_2]
set trunk_master [[ord::get_db] findMaster sg13g2_buf_4]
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
    # Bands run east and west in turn, so a group never spans two far ends.
    set row [expr {$y / $band}]
    lappend loads [list $iterm [expr {$row % 2 ? -$x : $x}] $row $x $y]
  }
  set loads [lsort -integer -index 1 $loads]
  set loads [lsort -integer -index 2 $loads]

  set master [expr {$level == 0 ? $leaf_master : $trunk_master}]
  for {set first 0} {$first < [llength $loads]} {incr first $fanout} {
    set group [lrange $loads $first [expr {$first + $fanout - 1}]]
    set name "${enable_port}_tree_${level}_[expr {$first / $fanout}]"
    set buffer [odb::dbInst_create $block $master $name]
    set group_net [odb::dbNet_create $block $name]
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign $load iterm - - x y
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
  }
}
utl::info FLW 961 "$enable_port: [llength $chain] repair cells replaced by a tree of [llength $tree] buffers in $level levels."

# Later repairs would turn the tree back into a chain.
foreach buffer $tree {
  set_dont_touch [get_cells [$buffer getName]]
}
global_connect
detailed_placement
