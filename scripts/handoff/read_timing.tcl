# ============================================================================
# read_timing.tcl
# Hand-off timing view read at the block's boundary
# ============================================================================

# One corner a session. With LEF_FILES the block is read as chip
# integration reads it: its LEF and Liberty view (LIB_FILES) under a one-
# instance wrapper whose ports copy the block's (NETLIST_FILE gives the
# port list). Without LEF_FILES the session times the block's netlists
# (NETLIST_FILES, TOP) on their parasitics (SPEF_FILE) instead. Both read
# the same boundary constraints, written from the hand-off SDC (SDC_FILE)
# to BOUNDARY_SDC, and write each port's worst setup and hold slack to
# SLACKS_FILE.

set failures 0
proc fail {text} {
  incr ::failures
  puts "read_timing: FAIL $text"
}

# ----------------------------------------------------------------------------
# Boundary constraints
# ----------------------------------------------------------------------------
# A port budget's reference register lies inside the block, so the budget
# is taken against the clock at the block's pin in both sessions. Commands
# that name the block's cells, pins or nets cannot be read at the boundary
# and are left out; the count of each is written with the constraints.
proc boundary_constraints {source target} {
  set input [open $source]
  set output [open $target w]
  set dropped [dict create]
  set kept 0
  set command ""
  while {[gets $input line] >= 0} {
    append command $line \n
    if {![info complete $command]} {
      continue
    }
    set text [string trim $command]
    set command ""
    if {$text eq "" || [string index $text 0] eq "#" || [string match "current_design *" $text]} {
      continue
    }
    regsub -all {\s*-reference_pin\s+\[get_pins\s+\{[^\}]*\}\]} $text "" text
    if {[regexp {get_(pins|cells|nets)} $text]} {
      regexp {^(\S+)} $text -> name
      dict incr dropped $name
      continue
    }
    puts $output $text
    incr kept
  }
  close $input
  dict for {name count} $dropped {
    puts $output "# left out: $count $name naming the block's own objects"
    puts "read_timing: left out $count $name naming the block's own objects"
  }
  close $output
  puts "read_timing: $kept commands kept"
}

boundary_constraints $::env(SDC_FILE) $::env(BOUNDARY_SDC)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

if {[info exists ::env(LEF_FILES)]} {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }

  # The wrapper's ports are the block's own, each joined to the pin of the
  # same name.
  set netlist [open $::env(NETLIST_FILE)]
  set header ""
  set declarations {}
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s} $line]} {
      lappend declarations [string trim $line]
    } elseif {[llength $declarations] > 0} {
      break
    } else {
      append header $line " "
    }
  }
  close $netlist
  regexp {module\s+(\S+)\s*\(([^;]*)\);} $header -> block ports
  set names [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $ports]
  set wrapper [file rootname $::env(BOUNDARY_SDC)]_wrapper.v
  set output [open $wrapper w]
  puts $output "module chip ([join $names {, }]);"
  foreach line $declarations {
    puts $output "  $line"
  }
  set connections {}
  foreach name $names {
    lappend connections ".$name\($name\)"
  }
  puts $output "  $block u_block ([join $connections {, }]);"
  puts $output "endmodule"
  close $output

  read_verilog $wrapper
  link_design chip

  # LEF and Liberty must hold the same signal pins. Liberty names a bus
  # once, and the LEF names each of its bits.
  set master [[ord::get_db] findMaster $block]
  set lef_pins {}
  set lef_names {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$mterm getName]
    lappend lef_pins $name
    regsub {\[\d+\]$} $name "" base
    if {$base ni $lef_names} {
      lappend lef_names $base
    }
    if {[llength [get_lib_pins -quiet $block/$name]] != 1} {
      fail "LEF pin $name has no Liberty pin"
    }
  }
  set lib_pins {}
  foreach pin [get_lib_pins $block/*] {
    lappend lib_pins [get_name $pin]
  }
  foreach name $lib_pins {
    if {$name ni $lef_names && $name ni $lef_pins} {
      fail "Liberty pin $name has no LEF pin"
    }
  }
  puts "read_timing: [llength $lef_pins] LEF signal pins, [llength $lib_pins] Liberty pins and buses"
} else {
  foreach netlist $::env(NETLIST_FILES) {
    read_verilog $netlist
  }
  link_design $::env(TOP)
  read_spef $::env(SPEF_FILE)
}

read_sdc -echo $::env(BOUNDARY_SDC)

# ----------------------------------------------------------------------------
# Port slacks
# ----------------------------------------------------------------------------

set unconstrained 0
set output [open $::env(SLACKS_FILE) w]
set ports [concat [all_inputs] [all_outputs]]
set lines {}
foreach port $ports {
  set setup [get_property $port slack_max]
  set hold [get_property $port slack_min]
  if {$setup eq "" || $setup > 1e20} {
    lappend lines [format "%-24s %10s %10s" [get_name $port] - -]
    incr unconstrained
  } else {
    set hold [expr {$hold eq "" || $hold > 1e20 ? "-" : [format %.3f $hold]}]
    lappend lines [format "%-24s %10.3f %10s" [get_name $port] $setup $hold]
  }
}
puts $output [join [lsort -dictionary $lines] \n]
close $output
puts "read_timing: [llength $ports] ports, $unconstrained without a timed path"

report_checks -path_delay max -digits 3 -group_path_count 1
report_checks -path_delay min -digits 3 -group_path_count 1

if {$failures > 0} {
  puts "read_timing: FAIL, $failures failed"
  exit 1
}
puts "read_timing: PASS"
