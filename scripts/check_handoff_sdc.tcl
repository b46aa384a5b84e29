# ============================================================================
# check_handoff_sdc.tcl
# Hand-off constraints against the level's own
# ============================================================================

# One corner a session, on a level's netlist (NETLIST_FILES, TOP) with its
# Liberty (LIB_FILES) and parasitics (SPEF_FILE). With FIGURES_FILE the
# session reads the level's own constraints (SDC_FILE), helper and all, and
# writes the slack figures and the port budgets' reference registers there.
# With REFERENCE_FILE it reads the written hand-off constraints instead.
# These must hold SDC commands alone, read without a message and give the
# same figures.

# The written file keeps the reference register that the helper chose at
# the slow corner, and the helper may choose another one at the fast
# corner. The figures may then differ by the gap between the two
# registers' clock arrivals, and by no more.
set tolerance_ns 0.0001

set sdc_commands {
  create_clock create_generated_clock current_design group_path set_case_analysis
  set_clock_gating_check set_clock_groups set_clock_latency set_clock_sense set_clock_transition
  set_clock_uncertainty set_data_check set_disable_timing set_drive set_driving_cell
  set_false_path set_fanout_load set_ideal_network set_input_delay set_input_transition
  set_load set_logic_one set_logic_zero set_max_capacitance set_max_delay set_max_fanout
  set_max_time_borrow set_max_transition set_min_delay set_min_pulse_width set_multicycle_path
  set_output_delay set_port_fanout_number set_propagated_clock set_sense set_timing_derate
  set_units
}
set object_commands {
  all_clocks all_inputs all_outputs all_registers current_design get_cells get_clocks
  get_lib_cells get_lib_pins get_nets get_pins get_ports list
}

set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "check_handoff_sdc: FAIL $text"
}

# ----------------------------------------------------------------------------
# Commands of the written file
# ----------------------------------------------------------------------------
# Names may hold brackets of their own (frequency[2][22]), so only a bracket
# at the start or after a space or a closing brace ({*}[...]) opens a command.
proc scan_commands {path} {
  set file [open $path]
  set number 0
  set command ""
  while {[gets $file line] >= 0} {
    incr number
    append command $line \n
    if {![info complete $command]} {
      continue
    }
    set text [string trim $command]
    set command ""
    if {$text eq "" || [string index $text 0] eq "#"} {
      continue
    }
    if {[string first ";" $text] >= 0} {
      fail "line $number holds more than one command"
    }
    regexp {^(\S+)} $text -> word
    if {$word ni $::sdc_commands} {
      fail "line $number runs '$word', which is no SDC command"
    }
    foreach {match inner} [regexp -all -inline {(?:^|[\s\}])\[\s*([^\s\]]+)} $text] {
      if {$inner ni $::object_commands} {
        fail "line $number queries with '$inner', which is no SDC command"
      }
    }
  }
  close $file
  if {[string trim $command] ne ""} {
    fail "the file ends inside a command"
  }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach netlist $::env(NETLIST_FILES) {
  read_verilog $netlist
}
link_design $::env(TOP)

# The SPEF names the antenna diodes, which the netlist leaves out.
with_output_to_variable spef_log { read_spef $::env(SPEF_FILE) }
set spef_messages [regexp -all -line {^Warning} $spef_log]
puts "check_handoff_sdc: note, $spef_messages messages while the SPEF was read"

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
set written [info exists ::env(REFERENCE_FILE)]
if {$written} {
  scan_commands $::env(SDC_FILE)
} else {
  set ::clock_tree_built 1
}
# read_sdc gives back the error that stopped it rather than raising it.
set sdc_log ""
if {[catch {with_output_to_variable sdc_log { read_sdc $::env(SDC_FILE) }} message] || $message ne ""} {
  fail "reading the constraints stopped: $message"
}
foreach line [split [string trim $sdc_log] \n] {
  if {$line ne ""} {
    fail "message while the constraints were read: $line"
  }
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
# Worst slack of all paths and of the port paths, setup and hold.
proc worst {side args} {
  set ends [find_timing_paths -path_delay $side -sort_by_slack {*}$args]
  if {![llength $ends]} {
    return none
  }
  format %.6f [get_property [lindex $ends 0] slack]
}

set figures {}
if {![llength $failures]} {
  dict set figures setup_slack_ns        [worst max]
  dict set figures setup_from_inputs_ns  [worst max -from [all_inputs]]
  dict set figures setup_to_outputs_ns   [worst max -to [all_outputs]]
  dict set figures hold_slack_ns         [worst min]
  dict set figures hold_from_inputs_ns   [worst min -from [all_inputs]]
  dict set figures hold_to_outputs_ns    [worst min -to [all_outputs]]
}
dict for {name value} $figures {
  puts [format "check_handoff_sdc: %-22s %s" $name $value]
}

# ----------------------------------------------------------------------------
# Reference registers
# ----------------------------------------------------------------------------
# {clock pin} of each port budget, from a written SDC
proc reference_pins {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set found {}
  foreach {match clock pin} [regexp -all -inline -line \
      {\-clock \[get_clocks \{([^\}]+)\}\].*\-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    dict set found $clock $pin
  }
  return $found
}

if {!$written} {
  if {[llength $failures]} {
    exit 1
  }
  write_sdc -digits 6 $::env(FIGURES_FILE).sdc
  set out [open $::env(FIGURES_FILE) w]
  dict for {name value} $figures {
    puts $out [list $name $value]
  }
  dict for {clock pin} [reference_pins $::env(FIGURES_FILE).sdc] {
    puts $out [list reference_pin $clock $pin]
  }
  close $out
  exit 0
}

# ----------------------------------------------------------------------------
# Against the level's own constraints
# ----------------------------------------------------------------------------
set file [open $::env(REFERENCE_FILE)]
set reference [string trim [read $file]]
close $file

# Clock arrivals are asked for only once the figures are timed, since
# asking before the first update stopped sta with a crash.
set written_pins [reference_pins $::env(SDC_FILE)]
set gap 0.0
foreach line [split $reference \n] {
  lassign $line name clock own_pin
  if {$name ne "reference_pin" || ![dict size $figures]} {
    continue
  }
  if {![dict exists $written_pins $clock]} {
    fail "no port budget of $clock has a reference register"
    continue
  }
  set pins [list [get_pins $own_pin] [get_pins [dict get $written_pins $clock]]]
  foreach property {arrival_max_rise arrival_min_rise} {
    lassign [lmap pin $pins { get_property $pin $property }] own here
    set gap [expr {max($gap, abs($here - $own))}]
  }
}
set tolerance_ns [expr {$tolerance_ns + $gap}]
puts [format "check_handoff_sdc: reference registers %.6f ns apart, tolerance %.6f ns" $gap $tolerance_ns]

set own_figures {}
foreach line [split $reference \n] {
  lassign $line name value
  if {$name ne "reference_pin"} {
    dict set own_figures $name $value
  }
}
foreach name [lsort -unique [concat [dict keys $figures] [dict keys $own_figures]]] {
  if {![dict exists $figures $name] || ![dict exists $own_figures $name]} {
    fail "$name is missing from one side"
    continue
  }
  set value [dict get $own_figures $name]
  set got [dict get $figures $name]
  if {$value eq "none" || $got eq "none"} {
    set same [expr {$value eq $got}]
  } else {
    set same [expr {abs($got - $value) <= $tolerance_ns}]
  }
  if {!$same} {
    fail "$name is $got ns, against $value ns with the level's own constraints"
  }
}

if {[llength $failures]} {
  puts "check_handoff_sdc: FAIL, [llength $failures] faults"
  exit 1
}
puts "check_handoff_sdc: PASS"
