# ============================================================================
# strips.tcl
# Accumulator strips and their read-data capture flops
# ============================================================================

set ::strip_master RM_IHPSG13_2P_512x32_c2_bm_bist

proc strip_instance {name} {
  return [find_instance $::strip_master u_accumulator/$name/u_macro]
}

# The flops whose D pins the strip's A_DOUT pins drive, directly or through
# the buffers that repair put on a read-data net.
proc capture_flops {strip} {
  set flops {}
  foreach iterm [$strip getITerms] {
    if {![string match {A_DOUT*} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set nets [list [$iterm getNet]]
    while {[llength $nets] > 0} {
      set nets [lassign $nets net]
      foreach load [$net getITerms] {
        set inst [$load getInst]
        set master_name [[$inst getMaster] getName]
        if {[regexp {^sg13g2_s?df} $master_name] && [[$load getMTerm] getName] eq "D"} {
          lappend flops $inst
        } elseif {[regexp {^sg13g2_buf_} $master_name] && [$load isInputSignal]} {
          lappend nets [[$inst findITerm X] getNet]
        }
      }
    }
  }
  return $flops
}
