# ============================================================================
# scan.tcl
# Scan swap and stitch procedures on the database
# ============================================================================

source [file join [file dirname [info script]] scan_cells.tcl]
source [file join [file dirname [info script]] dangling.tcl]

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

proc scan_block {} {
  return [ord::get_db_block]
}

proc is_flip_flop {master_name} {
  return [regexp {^sg13g2_s?df} $master_name]
}

proc is_scan_flip_flop {master_name} {
  return [regexp {^sg13g2_sdf} $master_name]
}

# Spare flops stay out of the chains.
proc scan_flops {} {
  set flops {}
  foreach inst [[scan_block] getInsts] {
    if {[is_scan_flip_flop [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc port_net {name} {
  set bterm [[scan_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 901 "Port $name is missing."
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [scan_block] $name]
    $bterm connect $net
  }
  return $net
}

# Clock gates and clock buffers are passed through, so every flop resolves
# to the port that clocks it.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

# Repair puts buffers, inverters and delay cells on any net, so the stage
# tests look through them to the cell or port behind.
proc is_repeater {master_name} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} $master_name]
}

proc is_sequential {master_name} {
  return [regexp {^sg13g2_(s?df|dl[hl]|s?lgcp)} $master_name]
}

# Returns {cell INST}, {port NAME} or nothing for an undriven net.
proc net_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return {}
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT"} {
          return [list port [$bterm getName]]
        }
      }
      return {}
    }
    if {![is_repeater [[$driver getMaster] getName]]} {
      return [list cell $driver]
    }
    set net [[$driver findITerm A] getNet]
  }
  utl::error FLW 908 "More than 64 buffers and inverters in a row end on [$net getName]."
}

# Ports in the fan-in of an asynchronous reset pin, through any logic, such
# as the scan bypass of a reset synchronizer. They belong to no clock.
proc reset_ports {} {
  set block [scan_block]
  if {[info exists ::scan_reset_ports($block)]} {
    return $::scan_reset_ports($block)
  }
  set pending {}
  foreach inst [$block getInsts] {
    set pin [$inst findITerm RESET_B]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
      lappend pending [$pin getNet]
    }
  }
  set seen [dict create]
  set ports {}
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lreplace $pending end end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "OUTPUT"} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set master_name [[$driver getMaster] getName]
      if {![string match sg13g2_* $master_name] || [is_sequential $master_name]} {
        continue
      }
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend pending [$input getNet]
        }
      }
    }
  }
  set ::scan_reset_ports($block) [lsort -unique $ports]
  return $::scan_reset_ports($block)
}

# A first synchronizer stage samples, through no logic, a flop of another
# clock, a reset port or a constant (reset synchronizer).
proc is_first_sync_stage {inst} {
  set source [net_source [[$inst findITerm D] getNet]]
  if {[llength $source] == 0} {
    return 0
  }
  lassign $source kind item
  if {$kind eq "port"} {
    return [expr {$item in [reset_ports]}]
  }
  set master_name [[$item getMaster] getName]
  if {[regexp {^sg13g2_tie} $master_name]} {
    return 1
  }
  return [expr {[is_flip_flop $master_name] && [clock_root $item] ne [clock_root $inst]}]
}

# A flop without a reset has its RESET_B on a tie cell.
proc has_reset {inst} {
  set pin [$inst findITerm RESET_B]
  if {$pin eq "NULL"} {
    return 0
  }
  set source [net_source [$pin getNet]]
  if {[llength $source] == 0} {
    return 0
  }
  lassign $source kind item
  return [expr {$kind eq "port" || ![regexp {^sg13g2_tie} [[$item getMaster] getName]]}]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

proc scan_swap_flops {enable_port constraints} {
  set block [scan_block]
  set db [ord::get_db]
  set enable_net [port_net $enable_port]
  set swapped 0
  set unmapped {}

  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![is_flip_flop $master_name] || [is_scan_flip_flop $master_name]} {
      continue
    }
    if {![dict exists $::scan_twin $master_name]} {
      lappend unmapped "[$inst getName] ($master_name)"
      continue
    }
    set twin [$db findMaster [dict get $::scan_twin $master_name]]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    set orient [$inst getOrient]
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]

    $inst rename "${name}__plain"
    set scan_inst [odb::dbInst_create $block $twin $name]
    odb::dbInst_destroy $inst
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $enable_net
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
    incr swapped
  }

  if {[llength $unmapped] > 0} {
    utl::error FLW 902 "Flip-flops without a scan twin: [join [lrange $unmapped 0 9] {, }]"
  }
  utl::info FLW 903 "Scan swap: $swapped flip-flops replaced by their scan twins."

  # The twins are new instances, and the timer drops every exception that
  # named the old ones, so the constraints are read again.
  read_sdc $constraints
  return $swapped
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

# Serpentine order: the group runs east along its lower half and returns
# west along its upper half, in columns of the given width, so that the
# chain starts and ends on the west side.
proc serpentine {flops column_width} {
  if {[llength $flops] == 0} {
    return {}
  }
  set keyed {}
  foreach inst $flops {
    lappend keyed [list $inst {*}[inst_center $inst]]
  }
  set keyed [lsort -integer -index 2 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set lower [lrange $keyed 0 [expr {$half - 1}]]
  set upper [lrange $keyed $half end]

  set order {}
  foreach {part direction} [list $lower increasing $upper decreasing] {
    set columns [dict create]
    foreach entry $part {
      dict lappend columns [expr {[lindex $entry 1] / $column_width}] $entry
    }
    set column_keys [lsort -integer -$direction [dict keys $columns]]
    set upward 1
    foreach key $column_keys {
      set members [lsort -integer -index 2 [dict get $columns $key]]
      if {!$upward} {
        set members [lreverse $members]
      }
      foreach entry $members {
        lappend order [lindex $entry 0]
      }
      set upward [expr {!$upward}]
    }
  }
  return $order
}

# The last flop of a segment drives a scan port or a partition pin. It must
# have a reset, so that the port is known after reset in function mode, and
# must not be a first synchronizer stage. The nearest such flop from the end
# moves to the end.
proc settle_end {order} {
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    set inst [lindex $order $index]
    if {[has_reset $inst] && ![is_first_sync_stage $inst]} {
      break
    }
  }
  if {$index < 0} {
    utl::error FLW 907 "No flop with a reset can end the scan segment of [[lindex $order 0] getName]."
  }
  set order [lreplace $order $index $index]
  lappend order $inst
  return $order
}

proc detach_iterm {iterm} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
}

# Connects the scan data inputs of the flops in order, from the given net,
# and returns the net of the last output.
proc stitch_segment {source_net order} {
  set net $source_net
  foreach inst $order {
    set scan_input [$inst findITerm SCD]
    detach_iterm $scan_input
    $scan_input connect $net
    set output [$inst findITerm Q]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create [scan_block] "[$inst getName]__scan_q"]
      $output connect $net
    }
  }
  return $net
}

# The scan output port is taken off whatever the netlist tied it to and
# driven from the chain's last net.
proc drive_port {port_name net} {
  set block [scan_block]
  set bterm [$block findBTerm $port_name]
  set old_net [$bterm getNet]
  if {$old_net eq $net} {
    return
  }
  if {$old_net ne "NULL"} {
    $bterm disconnect
    remove_dangling $old_net
  }
  # The port gets a buffer of its own beside its pin, as placement gave
  # every other port before the chains existed. The chain's last net may
  # also carry logic or another port.
  regsub -all {\[(\d+)\]} $port_name {_\1} stem
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] "${stem}__scan_buffer"]
  set pin [$bterm getBBox]
  $buffer setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set port_net [odb::dbNet_create $block "${stem}__scan"]
  [$buffer findITerm X] connect $port_net
  $bterm connect $port_net
}

proc report_chain {name order} {
  set first [lindex $order 0]
  set last [lindex $order end]
  utl::info FLW 905 "Scan chain $name: [llength $order] flops, [$first getName] to [$last getName]."
}
