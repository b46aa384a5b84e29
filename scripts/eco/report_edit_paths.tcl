# ============================================================================
# report_edit_paths.tcl
# Setup and hold at the pins that an ECO joined
# ============================================================================

# One corner and mode a session, on a level's hand-off netlist (NETLIST_FILE,
# TOP), Liberty (LIB_FILES), parasitics (SPEF_FILE) and hand-off
# constraints (SDC_FILE). PINS lists instance/pin names of the edit's
# register inputs. Each gets its worst setup and hold slack in one line of
# REPORT_FILE, and a pin that is missing or untimed fails the run.

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST_FILE)
link_design $::env(TOP)
read_spef $::env(SPEF_FILE)
read_sdc $::env(SDC_FILE)

set failures 0
set report [open $::env(REPORT_FILE) w]
puts $report [format "%-48s %10s %10s" pin setup_ns hold_ns]

foreach name $::env(PINS) {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    puts $report "$name FAIL: no such pin"
    incr failures
    continue
  }
  set slacks {}
  foreach kind {max min} {
    set path [find_timing_paths -to $pin -path_delay $kind -group_path_count 1]
    if {[llength $path] == 0} {
      lappend slacks untimed
      incr failures
    } else {
      set slack [get_property [lindex $path 0] slack]
      lappend slacks [format %.3f $slack]
      if {$slack < 0} {
        incr failures
      }
    }
  }
  puts $report [format "%-48s %10s %10s" $name {*}$slacks]
}

puts $report [expr {$failures ? "FAIL $failures pins" : "PASS"}]
close $report
if {$failures} {
  exit 1
}
