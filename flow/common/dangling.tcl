# ============================================================================
# dangling.tcl
# Removal of drivers left without a load
# ============================================================================

# A net left with no load loses its tie cell, or the buffers and inverters
# that drove it, back to the first net that has another load. A dangling
# chain left in place was seen to be joined into a loop of inverters by a
# later repair.
proc remove_dangling {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        return
      }
      set driver [$iterm getInst]
    }
    set master_name [expr {$driver eq "" ? "" : [[$driver getMaster] getName]}]
    set next "NULL"
    if {[regexp {^sg13g2_(buf|inv)_} $master_name]} {
      set next [[$driver findITerm A] getNet]
    } elseif {![regexp {^sg13g2_tie} $master_name]} {
      return
    }
    if {$driver ne ""} {
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net $next
  }
}
