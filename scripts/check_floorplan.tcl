# ============================================================================
# check_floorplan.tcl
# Placed design held to the floorplan and scan targets
# ============================================================================

# Inputs from the environment: LEVEL (cie_partition or tacna_cie), CONFIG
# (the level's config.mk), CHAINS (stitched or unstitched), and either
# DB_FILE or LEF_FILES (technology first) with DEF_FILE.

if {[info exists ::env(DB_FILE)]} {
  read_db $::env(DB_FILE)
} else {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  read_def $::env(DEF_FILE)
}

source [file join [file dirname [info script]] .. flow common query.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set level $::env(LEVEL)

# A DEF carries no core box, so the core is then taken as the box of the
# rows and macros.
if {[info exists ::env(DB_FILE)]} {
  set core [$block getCoreArea]
} else {
  set boxes {}
  foreach row [$block getRows] {
    lappend boxes [$row getBBox]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend boxes [$inst getBBox]
    }
  }
  set core [odb::Rect]
  $core init [[lindex $boxes 0] xMin] [[lindex $boxes 0] yMin] [[lindex $boxes 0] xMax] [[lindex $boxes 0] yMax]
  foreach box $boxes {
    $core init [expr {min([$core xMin], [$box xMin])}] [expr {min([$core yMin], [$box yMin])}] \
      [expr {max([$core xMax], [$box xMax])}] [expr {max([$core yMax], [$box yMax])}]
  }
}

set passed 0
set failed 0

proc judge {ok item detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $item: $detail"
  } else {
    incr ::failed
    puts "FAIL $item: $detail"
  }
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [regexp {^sg13g2_inv_} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# The loads that a net reaches through buffers and inverters, as
# instance terminals, and the output ports on the way.
proc loads_through_buffers {net} {
  set loads {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads $bterm
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[is_buffer [$iterm getInst]]} {
        lappend pending [output_net [$iterm getInst]]
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The port that drives a net through buffers and inverters, with a ~ in
# front where it arrives inverted, or "" for none.
proc source_port {net} {
  set inverted 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "[expr {$inverted ? {~} : {}}][$bterm getName]"
      }
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} {
      return ""
    }
    set inverted [expr {$inverted ^ [is_inverter [$driver getInst]]}]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# The clock port of a flop, through clock buffers, inverters and gates.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set input [[$driver getInst] findITerm CLK]
    if {$input eq "NULL"} {
      set input [[$driver getInst] findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc is_flop {inst} {
  return [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]
}

# A first synchronizer stage samples a flop of another clock or a
# constant through no logic.
proc is_first_sync_stage {inst} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    return 0
  }
  set source [$driver getInst]
  if {[regexp {^sg13g2_tie} [[$source getMaster] getName]]} {
    return 1
  }
  return [expr {[is_flop $source] && [clock_root $source] ne [clock_root $inst]}]
}

proc setting {name} {
  set file [open $::env(CONFIG)]
  set text [read $file]
  close $file
  if {[regexp -line "^export\\s+$name\\s*\\??=\\s*(\\S+)" $text -> value]} {
    return $value
  }
  return ""
}

# ----------------------------------------------------------------------------
# Targets by level
# ----------------------------------------------------------------------------

set strip RM_IHPSG13_2P_512x32_c2_bm_bist
set navbits RM_IHPSG13_1P_256x32_c2_bm_bist

if {$level eq "cie_partition"} {
  set top_signal_layer  Metal5
  set top_supply_layer  TopMetal1
  set utilization_goal  52.0
  set utilization_slack 3.0
  set outline_ratio     1.3
  set chain_count       2
  # strip, pin edge facing the band, flush edges, orientation
  set macro_rules [list \
    u_accumulator/u_bank0_i/u_macro $strip south {north west} R0 \
    u_accumulator/u_bank0_q/u_macro $strip south {north east} R0 \
    u_accumulator/u_bank1_i/u_macro $strip north {south west} MX \
    u_accumulator/u_bank1_q/u_macro $strip north {south east} MX]
  set pin_rules {
    west  {clk_core rst_core_n in_* cfg_* cmd_* busy ev_* scan_*}
    east  {drain_*}
  }
  set middle_pins {clk_core west}
} elseif {$level eq "tacna_cie"} {
  set top_signal_layer  TopMetal1
  set top_supply_layer  TopMetal2
  set chain_count       9
  set macro_rules [list \
    u_navbits/u_memory/u_macro $navbits north {south west} MX]
  set pin_rules {
    west  {clk_core rst_core_n corr_*}
    east  {rd_*}
    north {clk_reg rst_reg_n reg_*}
    south {scan_*}
  }
  set middle_pins {clk_core west rd_valid east}
} else {
  error "LEVEL must be cie_partition or tacna_cie, not $level."
}

# Distances in um: a flush edge may sit this far from the core edge, a
# middle pin this far from the middle of its edge.
set flush_tolerance 0.5
set middle_tolerance 250.0

# Least keep-out in um past a macro's pin edge.
set keepout_margin 10.0

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    incr unplaced
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
judge [expr {$unplaced == 0}] placed "$unplaced instances unplaced"

set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {[info exists utilization_goal]} {
  judge [expr {abs($utilization - $utilization_goal) <= $utilization_slack}] utilization \
    [format "%.1f%% of the core (cells %.0f um2, macros %.0f um2), target %.0f +/- %.0f%%" \
      $utilization $cell_area $macro_area $utilization_goal $utilization_slack]
  set ratio [expr {double([$die dx]) / [$die dy]}]
  judge [expr {abs($ratio - $outline_ratio) <= 0.02}] outline \
    [format "%.2f x %.2f um, %.3f:1, target %.1f:1" [um [$die dx]] [um [$die dy]] $ratio $outline_ratio]
} else {
  puts [format "INFO utilization: %.1f%% of the core, die %.2f x %.2f um" $utilization [um [$die dx]] [um [$die dy]]]
}

# ----------------------------------------------------------------------------
# Macros: orientation, flush edges, pins facing the logic, keep-outs
# ----------------------------------------------------------------------------

# Bounding box of an instance's signal pins, in um.
proc signal_pin_box {inst} {
  set box {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_box [$iterm getBBox]
    set corners [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]
    if {$box eq {}} {
      set box $corners
    } else {
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, [lindex $corners 0])}] [expr {min($y0, [lindex $corners 1])}] \
                    [expr {max($x1, [lindex $corners 2])}] [expr {max($y1, [lindex $corners 3])}]]
    }
  }
  return $box
}

proc edge_distance {inst edge} {
  set box [$inst getBBox]
  switch $edge {
    north { return [um [expr {[$::core yMax] - [$box yMax]}]] }
    south { return [um [expr {[$box yMin] - [$::core yMin]}]] }
    east  { return [um [expr {[$::core xMax] - [$box xMax]}]] }
    west  { return [um [expr {[$box xMin] - [$::core xMin]}]] }
  }
}

# Metal5 supply straps across nine tenths of the macro, VDD and VSS.
proc macro_grid_straps {inst} {
  set box [$inst getBBox]
  set counts {}
  foreach net_name {VDD VSS} {
    set count 0
    set net [$::block findNet $net_name]
    foreach swire [expr {$net eq "NULL" ? {} : [$net getSWires]}] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "Metal5"} {
          continue
        }
        if {[$wire dx] >= 0.9 * [$box dx] && [$wire yMin] >= [$box yMin] && [$wire yMax] <= [$box yMax]} {
          incr count
        }
      }
    }
    lappend counts $count
  }
  return $counts
}

# The placement blockage that holds the macro and reaches at least the
# given margin past its pin edge must be free of cells.
proc keepout_problem {inst facing margin} {
  set box [$inst getBBox]
  set reach [expr {round($margin * $::dbu)}]
  set keepout ""
  foreach blockage [$::block getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMin] > [$box xMin] || [$area xMax] < [$box xMax] ||
        [$area yMin] > [$box yMin] || [$area yMax] < [$box yMax]} {
      continue
    }
    if {($facing eq "south" && [$box yMin] - [$area yMin] >= $reach) ||
        ($facing eq "north" && [$area yMax] - [$box yMax] >= $reach)} {
      set keepout $area
    }
  }
  if {$keepout eq ""} {
    return "no blockage reaches $margin um past the pin edge"
  }
  foreach other [$::block getInsts] {
    if {[[$other getMaster] isBlock] || [$other getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set cell [$other getBBox]
    if {[$cell xMax] > [$keepout xMin] && [$cell xMin] < [$keepout xMax] &&
        [$cell yMax] > [$keepout yMin] && [$cell yMin] < [$keepout yMax]} {
      return "[$other getName] lies in the keep-out"
    }
  }
  return ""
}

foreach {path master facing flush orient} $macro_rules {
  set found [find_instances $master $path]
  judge [expr {[llength $found] == 1}] "macro $path" "[llength $found] instances of $master"
  if {[llength $found] != 1} {
    continue
  }
  set inst [lindex $found 0]
  judge [expr {[$inst getOrient] eq $orient}] "orientation $path" "[$inst getOrient], target $orient"

  foreach edge $flush {
    set distance [edge_distance $inst $edge]
    judge [expr {abs($distance) <= $flush_tolerance}] "flush $path $edge" [format "%.2f um from the core edge" $distance]
  }

  lassign [signal_pin_box $inst] x0 y0 x1 y1
  set box [$inst getBBox]
  switch $facing {
    south { set ok [expr {$y0 - [$box yMin] < [$box yMax] - $y1}] }
    north { set ok [expr {[$box yMax] - $y1 < $y0 - [$box yMin]}] }
  }
  judge $ok "pins $path" "signal pins face $facing: [format {%.1f..%.1f um} [um $y0] [um $y1]] in [format {%.1f..%.1f um} [um [$box yMin]] [um [$box yMax]]]"

  set straps [macro_grid_straps $inst]
  judge [expr {[lindex $straps 0] >= 2 && [lindex $straps 1] >= 2}] "macro grid $path" \
    "Metal5 straps across it: [lindex $straps 0] VDD, [lindex $straps 1] VSS"

  set problem [keepout_problem $inst $facing $keepout_margin]
  judge [expr {$problem eq ""}] "keep-out $path" [expr {$problem eq "" ? "at least $keepout_margin um past the pin edge, free of cells" : $problem}]
}

# Every macro inside the die, on the manufacturing grid, clear of the others.
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
set illegal {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend illegal "[plain_path $inst] leaves the die"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend illegal "[plain_path $inst] off the manufacturing grid"
  }
  foreach other $macros {
    set area [$other getBBox]
    if {[$box xMax] > [$area xMin] && [$box xMin] < [$area xMax] && [$box yMax] > [$area yMin] && [$box yMin] < [$area yMax]} {
      lappend illegal "[plain_path $inst] overlaps [plain_path $other]"
    }
  }
  lappend macros $inst
}
judge [expr {[llength $illegal] == 0}] "macro legality" \
  [expr {[llength $illegal] == 0 ? "[llength $macros] macros inside the die, on grid, apart" : [join [lrange $illegal 0 3] {; }]}]

# ----------------------------------------------------------------------------
# Pin edges
# ----------------------------------------------------------------------------

proc pin_edge {bterm} {
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list \
    west  [expr {$x - [$::die xMin]}] east  [expr {[$::die xMax] - $x}] \
    south [expr {$y - [$::die yMin]}] north [expr {[$::die yMax] - $y}]]
  set nearest ""
  foreach {edge distance} $distances {
    if {$nearest eq "" || $distance < $best} {
      set nearest $edge
      set best $distance
    }
  }
  return $nearest
}

set misplaced {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set name [$bterm getName]
  set wanted ""
  foreach {edge patterns} $pin_rules {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted $edge
      }
    }
  }
  set actual [expr {[$bterm getBPins] eq "" ? "none" : [pin_edge $bterm]}]
  if {$actual ne $wanted} {
    lappend misplaced "$name on $actual, target [expr {$wanted eq {} ? {unlisted} : $wanted}]"
  }
}
judge [expr {[llength $misplaced] == 0}] "pin edges" \
  [expr {[llength $misplaced] == 0 ? "$signal_pins pins on their edges" : [join [lrange $misplaced 0 5] {; }]}]

foreach {name edge} $middle_pins {
  set bterm [$block findBTerm $name]
  set box [$bterm getBBox]
  if {$edge in {west east}} {
    set offset [um [expr {([$box yMin] + [$box yMax]) / 2 - ([$die yMin] + [$die yMax]) / 2}]]
  } else {
    set offset [um [expr {([$box xMin] + [$box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2}]]
  }
  judge [expr {abs($offset) <= $middle_tolerance}] "middle $name" [format "%.1f um from the middle of the %s edge" $offset $edge]
}

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

set tech [[ord::get_db] getTech]
proc layer_number {name} {
  return [[$::tech findLayer $name] getRoutingLevel]
}

set max_routing [setting MAX_ROUTING_LAYER]
judge [expr {$max_routing eq $top_signal_layer}] "signal layers" "MAX_ROUTING_LAYER $max_routing, target $top_signal_layer"

set high_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] ni {POWER GROUND} && [layer_number $layer] > [layer_number $top_signal_layer]} {
        lappend high_pins "[$bterm getName] on $layer"
      }
    }
  }
}
judge [expr {[llength $high_pins] == 0}] "signal pin layers" \
  [expr {[llength $high_pins] == 0 ? "none above $top_signal_layer" : [join [lrange $high_pins 0 5] {; }]}]

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set highest ""
  foreach swire [expr {$net eq "NULL" ? {} : [$net getSWires]}] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && ($highest eq "" || [$layer getRoutingLevel] > [layer_number $highest])} {
        set highest [$layer getName]
      }
    }
  }
  judge [expr {$highest eq $top_supply_layer}] "supply $net_name" "highest strap on [expr {$highest eq {} ? {none} : $highest}], target $top_supply_layer"

  set pin_layers {}
  set bterm [$block findBTerm $net_name]
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pin_layers [[$box getTechLayer] getName]
      }
    }
  }
  set pin_layers [lsort -unique $pin_layers]
  judge [expr {$pin_layers eq $top_supply_layer}] "supply pins $net_name" "on [expr {$pin_layers eq {} ? {none} : $pin_layers}], target $top_supply_layer"
}

# Every supply pin of every instance on a supply net.
set loose_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend loose_supplies "[plain_path $inst]/[[$iterm getMTerm] getName]"
    }
  }
}
judge [expr {[llength $loose_supplies] == 0}] "supply connections" \
  [expr {[llength $loose_supplies] == 0 ? "every supply pin on VDD or VSS" : "[llength $loose_supplies] open: [join [lrange $loose_supplies 0 3] {, }]"}]

# ----------------------------------------------------------------------------
# Level rules
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] check_floorplan_$level.tcl]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] check_scan.tcl]

puts "check_floorplan $level: $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
