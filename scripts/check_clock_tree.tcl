# ============================================================================
# check_clock_tree.tcl
# Partition clock insertion, skew and strip clock leads
# ============================================================================

# One corner a session (CORNER, LIB_FILES, SPEF_FILE) on the final database
# (DB_FILE) with the functional constraints (SDC_FILE). Arrivals are taken
# midway between the early and late figures.

source [file join [file dirname [info script]] .. flow common query.tcl]
source [file join [file dirname [info script]] .. flow cie_partition strips.tcl]

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DB_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)

set corner $::env(CORNER)
set scene [[lindex [sta::scenes] 0] name]
set failures 0

# Rising-edge arrival of clk_core at the pin in ns, or "" where the clock
# does not reach it.
proc clock_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 5 $pin]
  if {[regexp {\(clk_core \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc judge {ok item text} {
  if {$ok} {
    puts "PASS $item: $text"
  } else {
    puts "FAIL $item: $text"
    incr ::failures
  }
}

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

set insertion_limit 2.6
set skew_limit      0.7
set lead_range      {0.0 0.2}

# ----------------------------------------------------------------------------
# Insertion and skew
# ----------------------------------------------------------------------------

set register_arrivals {}
set latest 0.0
set latest_pin ""
foreach pin [all_registers -edge_triggered -clock_pins] {
  set arrival [clock_arrival $pin $scene]
  if {$arrival eq ""} {
    continue
  }
  if {[get_property [get_cells -of_objects $pin] ref_name] ne $::strip_master} {
    lappend register_arrivals $arrival
  }
  if {$arrival > $latest} {
    set latest $arrival
    set latest_pin [get_full_name $pin]
  }
}
set register_arrivals [lsort -real $register_arrivals]
set skew [expr {[lindex $register_arrivals end] - [lindex $register_arrivals 0]}]

judge [expr {[llength $register_arrivals] > 0}] "sinks $corner" "[llength $register_arrivals] register clock pins reached"
judge [expr {$latest <= $insertion_limit}] "insertion $corner" \
  [format "%.3f ns at %s, limit %.1f ns" $latest $latest_pin $insertion_limit]
judge [expr {$skew <= $skew_limit}] "skew $corner" \
  [format "registers %.3f to %.3f ns, skew %.3f ns, limit %.1f ns" \
    [lindex $register_arrivals 0] [lindex $register_arrivals end] $skew $skew_limit]

# ----------------------------------------------------------------------------
# Strip clock ahead of its capture flops
# ----------------------------------------------------------------------------

foreach name {u_bank0_i u_bank0_q u_bank1_i u_bank1_q} {
  set strip [strip_instance $name]
  set strip_clock [clock_arrival [get_pins [$strip getName]/A_CLK] $scene]
  set flops [capture_flops $strip]
  if {$strip_clock eq "" || [llength $flops] != 32} {
    judge 0 "lead $name $corner" "A_CLK arrival '$strip_clock', [llength $flops] capture flops"
    continue
  }
  set leads [lsort -real [lmap flop $flops {
    expr {[clock_arrival [get_pins [$flop getName]/CLK] $scene] - $strip_clock}
  }]]
  lassign $lead_range least most
  set first [lindex $leads 0]
  set last [lindex $leads end]
  judge [expr {$first >= $least && $last <= $most}] "lead $name $corner" \
    [format "A_CLK at %.3f ns, 32 capture flops %.3f to %.3f ns later, range %.1f to %.1f ns" \
      $strip_clock $first $last $least $most]
}

if {$failures} {
  puts "check_clock_tree $corner: FAIL, $failures items"
  exit 1
}
puts "check_clock_tree $corner: PASS"
