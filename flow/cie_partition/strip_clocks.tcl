# ============================================================================
# strip_clocks.tcl
# Strip clocks ahead of their read-data capture flops
# ============================================================================

source [file join $::env(FLOW_COMMON) query.tcl]
source [file join [file dirname [info script]] strips.tcl]

# The tree balances each A_CLK against the registers, so the capture flops
# arrive anywhere from a little before to a little after it. Each strip's
# capture flops move behind the buffer that drives A_CLK: it drives A_CLK
# and a leaf buffer for each group of eight flops along the strip, so
# A_CLK leads them by about one leaf buffer at every corner. Where A_CLK
# shares its leaf with other sinks, a buffer beside that leaf takes its
# place, fed from the leaf's own input or, where that net is full, from a
# net of the same depth. The new cells join the strip's capture band and
# are kept from later repairs.
set root_master [[ord::get_db] findMaster sg13g2_buf_8]
set leaf_master [[ord::get_db] findMaster sg13g2_buf_8]
set group_size  8

set block [ord::get_db_block]

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Liberty's fanout limit holds on clock nets too
set ::fanout_limit 8

proc load_count {net} {
  expr {[llength [$net getITerms]] - 1}
}

# The net at the same depth of the tree nearest to the pin that still takes
# a load: the given net, else another output of the buffers fed from the
# same net above it.
proc net_with_room {net pin} {
  if {[load_count $net] < $::fanout_limit} {
    return $net
  }
  set above [[[driver_iterm $net] getInst] findITerm A]
  set best ""
  set best_distance 0
  lassign [$pin getAvgXY] - pin_x pin_y
  foreach iterm [[$above getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set sibling [[$inst findITerm X] getNet]
    if {[load_count $sibling] >= $::fanout_limit} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $sibling
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 952 "No clock net beside [$net getName] takes another load."
  }
  return $best
}

foreach name {u_bank0_i u_bank0_q u_bank1_i u_bank1_q} {
  set strip [strip_instance $name]
  set band [$block findGroup capture_$name]
  set strip_clock [$strip findITerm A_CLK]
  set root_net [$strip_clock getNet]
  set root [[driver_iterm $root_net] getInst]
  if {![string match sg13g2_buf_* [[$root getMaster] getName]]} {
    utl::error FLW 951 "$name: A_CLK is driven by [[$root getMaster] getName], not a buffer."
  }
  if {[llength [$root_net getITerms]] > 2} {
    set parent_net [net_with_room [[$root findITerm A] getNet] $strip_clock]
    set root [odb::dbInst_create $block $root_master ${name}_strip_clock_buffer]
    $root setLocation {*}[[[driver_iterm $root_net] getInst] getLocation]
    $root setPlacementStatus PLACED
    set root_net [odb::dbNet_create $block ${name}_strip_clock]
    $root_net setSigType CLOCK
    $strip_clock disconnect
    $strip_clock connect $root_net
    [$root findITerm A] connect $parent_net
    [$root findITerm X] connect $root_net
  }
  $root swapMaster $root_master
  $band addInst $root

  # Groups of eight along the strip, west to east.
  set flops {}
  foreach flop [capture_flops $strip] {
    lappend flops [list $flop {*}[[$flop findITerm CLK] getAvgXY]]
  }
  set flops [lsort -integer -index 2 $flops]
  set leaves {}
  for {set first 0} {$first < [llength $flops]} {incr first $group_size} {
    set leaf_name "${name}_capture_clock_[expr {$first / $group_size}]"
    set leaf [odb::dbInst_create $block $leaf_master ${leaf_name}_buffer]
    set leaf_net [odb::dbNet_create $block $leaf_name]
    $leaf_net setSigType CLOCK
    set sum_x 0
    set sum_y 0
    set group [lrange $flops $first [expr {$first + $group_size - 1}]]
    foreach entry $group {
      lassign $entry flop - x y
      set clock_pin [$flop findITerm CLK]
      set old_net [$clock_pin getNet]
      $clock_pin disconnect
      $clock_pin connect $leaf_net
      incr sum_x $x
      incr sum_y $y

      # A leaf buffer left without loads goes, with its net.
      if {[llength [$old_net getITerms]] == 1} {
        set old_leaf [[driver_iterm $old_net] getInst]
        odb::dbInst_destroy $old_leaf
        odb::dbNet_destroy $old_net
      }
    }
    $leaf setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $leaf setPlacementStatus PLACED
    [$leaf findITerm A] connect $root_net
    [$leaf findITerm X] connect $leaf_net
    $band addInst $leaf
    lappend leaves $leaf
  }

  foreach inst [concat $root $leaves] {
    set_dont_touch [get_cells [$inst getName]]
  }
  utl::info FLW 950 "$name: A_CLK and [llength $flops] capture flops behind [$root getName], [llength $leaves] leaf buffers."
}

# Spare flops kept ahead of timing repair
source [file join $::env(FLOW_COMMON) spare_flops.tcl]
keep_spare_flops

global_connect
detailed_placement

source [file join $::env(FLOW_COMMON) repair_after_tree.tcl]
