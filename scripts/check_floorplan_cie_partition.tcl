# ============================================================================
# check_floorplan_cie_partition.tcl
# Read-data capture flops beside the strips
# ============================================================================

# Sourced by check_floorplan.tcl. Each A_DOUT bit must reach its capture
# flop through buffers only, within the reach below (manhattan, um).
set capture_reach 100.0

proc capture_flops {net} {
  set flops {}
  foreach load [loads_through_buffers $net] {
    if {[string match *dbBTerm* $load]} {
      return [list "port [$load getName]"]
    }
    set inst [$load getInst]
    if {[is_flop $inst]} {
      lappend flops $inst
    } elseif {![[$inst getMaster] isBlock]} {
      return [list "logic ([[$inst getMaster] getName])"]
    }
  }
  return $flops
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $strip} {
    continue
  }
  set worst 0.0
  set problems {}
  foreach iterm [$inst getITerms] {
    if {![string match {A_DOUT*} [[$iterm getMTerm] getName]]} {
      continue
    }
    set pin [$iterm getBBox]
    set flops [expr {[$iterm getNet] eq "NULL" ? {} : [capture_flops [$iterm getNet]]}]
    if {[llength $flops] == 0 || [regexp {^(logic|port)} [lindex $flops 0]]} {
      lappend problems "[[$iterm getMTerm] getName] reaches [expr {$flops eq {} ? {no flop} : [lindex $flops 0]}]"
      continue
    }
    foreach flop $flops {
      set cell [$flop getBBox]
      set distance [um [expr {abs(([$cell xMin] + [$cell xMax]) / 2 - ([$pin xMin] + [$pin xMax]) / 2) +
                              abs(([$cell yMin] + [$cell yMax]) / 2 - ([$pin yMin] + [$pin yMax]) / 2)}]]
      set worst [expr {max($worst, $distance)}]
    }
  }
  set name [plain_path $inst]
  if {[llength $problems] > 0} {
    judge 0 "capture $name" [join [lrange $problems 0 3] {; }]
  } else {
    judge [expr {$worst <= $capture_reach}] "capture $name" [format "farthest capture flop %.1f um from its A_DOUT pin, reach %.0f um" $worst $capture_reach]
  }
}
