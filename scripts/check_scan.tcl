# ============================================================================
# check_scan.tcl
# Scan chains traced from scan_in to scan_out
# ============================================================================

# Sourced by check_floorplan.tcl after the level rules.

# Spare flops stand outside the chains with their inputs tied, so they are
# left out here.
set plain {}
set scan_flops {}
set loose_enables {}
foreach inst [$block getInsts] {
  if {![is_flop $inst] || [string match spare_* [$inst getName]]} {
    continue
  }
  if {![regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} {
    lappend plain [$inst getName]
    continue
  }
  lappend scan_flops $inst
  set enable [[$inst findITerm SCE] getNet]
  if {$enable eq "NULL" || [source_port $enable] ne "scan_en"} {
    lappend loose_enables [$inst getName]
  }
}
# Clock gates take their test enable from scan_en too.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    set enable [[$inst findITerm SCE] getNet]
    if {$enable eq "NULL" || [source_port $enable] ne "scan_en"} {
      lappend loose_enables [$inst getName]
    }
  }
}
judge [expr {[llength $plain] == 0}] "scan flops" \
  [expr {[llength $plain] == 0 ? "[llength $scan_flops] flops, all scan" : "[llength $plain] without scan: [join [lrange $plain 0 3] {, }]"}]
judge [expr {[llength $loose_enables] == 0}] "scan enable" \
  [expr {[llength $loose_enables] == 0 ? "every flop and clock gate SCE from scan_en" : "[llength $loose_enables] not from scan_en: [join [lrange $loose_enables 0 3] {, }]"}]

# The next element of a chain after a net: a flop whose SCD it drives, a
# partition scan_in pin, or a scan_out port, through buffers and inverters.
proc chain_successors {net} {
  set found {}
  foreach load [loads_through_buffers $net] {
    if {[string match *dbBTerm* $load]} {
      if {[string match {scan_out*} [$load getName]]} {
        lappend found [list port [$load getName]]
      }
      continue
    }
    set inst [$load getInst]
    set pin [[$load getMTerm] getName]
    if {[is_flop $inst] && $pin eq "SCD"} {
      lappend found [list flop $inst]
    } elseif {[[$inst getMaster] getName] eq "cie_partition" && [string match {scan_in*} $pin]} {
      lappend found [list partition $load]
    }
  }
  return $found
}

# Walks one chain; returns {flops clocks ends partition problems}.
proc trace_chain {index} {
  set net [[$::block findBTerm "scan_in\[$index\]"] getNet]
  set flops 0
  set clocks {}
  set partition ""
  set problems {}
  set last ""
  for {set step 0} {$step < 100000} {incr step} {
    set next [chain_successors $net]
    if {[llength $next] != 1} {
      lappend problems "[llength $next] successors after [expr {$last eq {} ? {scan_in} : [$last getName]}]"
      break
    }
    lassign [lindex $next 0] kind item
    if {$kind eq "port"} {
      if {$item ne "scan_out\[$index\]"} {
        lappend problems "ends on $item"
      }
      break
    }
    if {$kind eq "partition"} {
      if {$last ne "" && [is_first_sync_stage $last]} {
        lappend problems "segment ends on first synchronizer stage [$last getName]"
      }
      if {$partition ne ""} {
        lappend problems "enters a second partition"
        break
      }
      set partition "[plain_path [$item getInst]]/[[$item getMTerm] getName]"
      set out_pin [string map {scan_in scan_out} [[$item getMTerm] getName]]
      set net [[[$item getInst] findITerm $out_pin] getNet]
      set last ""
      continue
    }
    if {$partition ne ""} {
      lappend problems "top flop [$item getName] after the partition"
    }
    incr flops
    lappend clocks [clock_root $item]
    incr ::chained([$item getName])
    set last $item
    set net [[$item findITerm Q] getNet]
  }
  if {$last ne "" && [is_first_sync_stage $last]} {
    lappend problems "ends on first synchronizer stage [$last getName]"
  }
  return [list $flops [lsort -unique $clocks] $partition $problems]
}

if {$::env(CHAINS) eq "stitched"} {
  array set chained {}
  set lengths {}
  for {set index 0} {$index < $chain_count} {incr index} {
    lassign [trace_chain $index] flops clocks partition problems
    if {$level eq "tacna_cie"} {
      set partition_goal [expr {$index < 8 ? "u_partition_[expr {$index / 2}]/scan_in\[[expr {$index % 2}]\]" : ""}]
      set clock_goal [expr {$index < 8 ? "clk_core" : "clk_reg"}]
    } else {
      set partition_goal ""
      set clock_goal clk_core
    }
    if {$partition ne $partition_goal} {
      lappend problems "passes [expr {$partition eq {} ? {no partition} : $partition}], target [expr {$partition_goal eq {} ? {none} : $partition_goal}]"
    }
    if {$flops > 0 && $clocks ne $clock_goal} {
      lappend problems "clocks $clocks, target $clock_goal"
    }
    if {$index < 8 || $level eq "cie_partition"} {
      lappend lengths $flops
    }
    judge [expr {[llength $problems] == 0 && $flops > 0}] "chain $index" \
      [expr {[llength $problems] == 0 ? "$flops flops on $clock_goal[expr {$partition eq {} ? {} : ", then $partition"}]" : [join $problems {; }]}]
  }

  set missing 0
  set repeated 0
  foreach inst $scan_flops {
    set name [$inst getName]
    if {![info exists chained($name)]} {
      incr missing
    } elseif {$chained($name) > 1} {
      incr repeated
    }
  }
  judge [expr {$missing == 0 && $repeated == 0}] "chain cover" "$missing flops on no chain, $repeated on more than one"

  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  judge [expr {$spread <= 1}] "chain balance" "lengths $lengths"
} else {
  puts "INFO chains: not traced, the design is not stitched yet"
}
