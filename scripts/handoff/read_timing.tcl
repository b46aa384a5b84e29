# ============================================================================
# read_timing.tcl
# Hand-off timing view read at the block's boundary
# ============================================================================

# One corner a session. With LEF_FILES the block is read as chip
# integration reads it: its LEF and Liberty view (LIB_FILES) under a one-
# instance wrapper whose ports copy the block's (NETLIST_FILE gives the
# port list). Without LEF_FILES the session times the block's netlists
# (NETLIST_FILES, TOP) on their parasitics (SPEF_FILE) instead. With
# NETLIST_LEF_FILES that session runs in the view writer's program, which
# needs the cells' LEF to link, and takes its settings (VIEW_SETTINGS). All
# read the same boundary constraints, written from the hand-off SDC
# (SDC_FILE) to BOUNDARY_SDC, and write each port's worst setup and hold
# slack to SLACKS_FILE.
#
# DRIVE_OUT makes the wrapper write each driven input's driver delays and
# slews. DRIVE_FILE makes any other session replace the driving cells by
# ideal ramps of those slews, with the driver delays added to the input
# delays and, at a clock port, given as the clock's source latency.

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
# Port drive
# ----------------------------------------------------------------------------
# Driving cells and input delays of the boundary constraints, in the form
# that write_sdc gives them. Any other form fails, since the driver delays
# could not be moved into it.
proc read_port_drive {path} {
  set ::driven_ports {}
  set ::input_delays [dict create]
  set input_clocks [dict create]
  set input [open $path]
  while {[gets $input line] >= 0} {
    if {[string match "set_driving_cell *" $line]} {
      if {![regexp {\[get_ports \{([^\}]*)\}\]$} $line -> ports]} {
        fail "driving cell not read: $line"
        continue
      }
      lappend ::driven_ports {*}$ports
    } elseif {[string match "set_input_delay *" $line]} {
      set pattern {^set_input_delay (\S+) -clock \[get_clocks \{([^\}]*)\}\]((?: -(?:min|max|rise|fall|add_delay))*) \[get_ports \{([^\}]*)\}\]$}
      if {![regexp $pattern $line -> value clock options ports]} {
        fail "input delay not read: $line"
        continue
      }
      set ranges [lsearch -all -inline -regexp $options {^-(min|max)$}]
      set edges [lsearch -all -inline -regexp $options {^-(rise|fall)$}]
      if {$ranges eq ""} {
        set ranges {-min -max}
      }
      if {$edges eq ""} {
        set edges {-rise -fall}
      }
      foreach port $ports {
        if {[dict exists $input_clocks $port] && [dict get $input_clocks $port] ne $clock} {
          fail "$port has input delays of more than one clock"
        }
        dict set input_clocks $port $clock
        foreach range $ranges {
          foreach edge $edges {
            dict set ::input_delays $port [string range $edge 1 end] [string range $range 1 end] [list $clock $value]
          }
        }
      }
    } elseif {[string match "set_clock_latency *" $line] || [string match "set_input_transition *" $line]} {
      fail "boundary constraints already set what the port drive would set: $line"
    }
  }
  close $input
}

if {[info exists ::env(DRIVE_OUT)] || [info exists ::env(DRIVE_FILE)]} {
  read_port_drive $::env(BOUNDARY_SDC)
}

# The ideal ramps replace the driving cells. Each input delay becomes one
# line an edge and range, with that driver delay added. The clock's driver
# delay becomes its source latency, which the timer would otherwise add to
# every input and output delay of that clock as well, so both kinds of
# delay are marked as already including it.
set timed_sdc $::env(BOUNDARY_SDC)
if {[info exists ::env(DRIVE_FILE)]} {
  set drive [dict create]
  set input [open $::env(DRIVE_FILE)]
  while {[gets $input line] >= 0} {
    if {[llength $line] != 10} {
      fail "drive line not read: $line"
      continue
    }
    dict set drive [lindex $line 0] [lrange $line 1 end]
  }
  close $input

  set timed_sdc [file rootname $::env(BOUNDARY_SDC)]_ideal.sdc
  set input [open $::env(BOUNDARY_SDC)]
  set output [open $timed_sdc w]
  while {[gets $input line] >= 0} {
    if {[string match "set_output_delay *" $line]} {
      puts $output [regsub {^set_output_delay (\S+) } $line {set_output_delay \1 -source_latency_included }]
    } elseif {![string match "set_driving_cell *" $line] && ![string match "set_input_delay *" $line]} {
      puts $output $line
    }
  }
  close $input
  set columns {rise max rise min fall max fall min}
  dict for {port edges} $::input_delays {
    if {[dict exists $drive $port]} {
      set delays [lrange [dict get $drive $port] 1 4]
    } elseif {$port in $::driven_ports} {
      fail "no driver delay for $port"
      continue
    } else {
      set delays {0 0 0 0}
    }
    foreach {edge range} $columns delay $delays {
      if {![dict exists $edges $edge $range]} {
        continue
      }
      lassign [dict get $edges $edge $range] clock value
      if {$delay eq "-"} {
        fail "no $edge $range driver delay for $port"
        continue
      }
      puts $output [format "set_input_delay %.6f -clock \[get_clocks {%s}\] -%s -%s -source_latency_included -add_delay \[get_ports {%s}\]" \
        [expr {$value + $delay}] $clock $range $edge $port]
    }
  }
  foreach port $::driven_ports {
    if {![dict exists $drive $port]} {
      fail "no driver slew for $port"
      continue
    }
    foreach {edge range} $columns slew [lrange [dict get $drive $port] 5 8] {
      puts $output [format "set_input_transition -%s -%s %.6f \[get_ports {%s}\]" $edge $range $slew $port]
    }
  }
  close $output
}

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
  if {[info exists ::env(NETLIST_LEF_FILES)]} {
    foreach lef $::env(NETLIST_LEF_FILES) {
      read_lef $lef
    }
  }
  foreach netlist $::env(NETLIST_FILES) {
    read_verilog $netlist
  }
  link_design $::env(TOP)
  if {[info exists ::env(NETLIST_LEF_FILES)]} {
    source $::env(VIEW_SETTINGS)
  }
  read_spef $::env(SPEF_FILE)
}

read_sdc -echo $timed_sdc

# A clock port's driver delay is the clock's source latency.
if {[info exists ::env(DRIVE_FILE)]} {
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set port [get_name $source]
      if {![dict exists $drive $port]} {
        continue
      }
      lassign [dict get $drive $port] kind rise_late rise_early fall_late fall_early
      if {$kind ne "clock"} {
        fail "$port is a clock source but was driven as data"
        continue
      }
      foreach edge {rise rise fall fall} range {late early late early} delay [list $rise_late $rise_early $fall_late $fall_early] {
        puts "set_clock_latency -source -$edge -$range $delay [get_name $clock]"
        set_clock_latency -source -$edge -$range $delay $clock
      }
    }
  }
}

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

# ----------------------------------------------------------------------------
# Driver delays and slews
# ----------------------------------------------------------------------------
# At the wrapper's pin, which has no wire, as the driving cell gives them
# into the pin's capacitance. A data input's delay is its arrival less its
# clock's rising edge and its input delay, and a clock's its arrival less
# the clock's edge.
if {[info exists ::env(DRIVE_OUT)] && [info exists ::env(LEF_FILES)]} {
  set clock_edges [dict create]
  set rising_edges [dict create]
  foreach clock [all_clocks] {
    lassign [$clock waveform] rise fall
    set edges [list [sta::time_sta_ui $rise] [sta::time_sta_ui $fall]]
    dict set rising_edges [get_name $clock] [lindex $edges 0]
    foreach source [get_property $clock sources] {
      dict set clock_edges [get_name $source] $edges
    }
  }
  set output [open $::env(DRIVE_OUT) w]
  foreach port [lsort -dictionary -unique $::driven_ports] {
    set pin [get_pins u_block/$port]
    set delays {}
    foreach edge {rise rise fall fall} range {max min max min} {
      set arrival [get_property $pin arrival_${range}_$edge]
      if {[dict exists $clock_edges $port]} {
        set reference [lindex [dict get $clock_edges $port] [expr {$edge eq "rise" ? 0 : 1}]]
      } elseif {[dict exists $::input_delays $port $edge $range]} {
        lassign [dict get $::input_delays $port $edge $range] clock value
        set reference [expr {[dict get $rising_edges $clock] + $value}]
      } else {
        lappend delays -
        continue
      }
      if {$arrival eq "" || abs($arrival) > 1e20} {
        fail "$port has no $edge $range arrival at the wrapper's pin"
        lappend delays -
        continue
      }
      lappend delays [format %.6f [expr {$arrival - $reference}]]
    }
    set slews {}
    foreach edge {rise rise fall fall} range {max min max min} {
      lappend slews [format %.6f [get_property $pin slew_${range}_$edge]]
    }
    set kind [expr {[dict exists $clock_edges $port] ? "clock" : "data"}]
    puts $output [format "%-24s %-5s %s %s" $port $kind [join $delays] [join $slews]]
  }
  close $output
  puts "read_timing: driver delays and slews of [llength $::driven_ports] inputs written"
}

report_checks -path_delay max -digits 3 -group_path_count 1
report_checks -path_delay min -digits 3 -group_path_count 1

if {$failures > 0} {
  puts "read_timing: FAIL, $failures failed"
  exit 1
}
puts "read_timing: PASS"
