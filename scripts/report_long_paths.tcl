# ============================================================================
# report_long_paths.tcl
# The channel groups' paths that span the top's west column
# ============================================================================

# Inputs from the environment: SLOW_LIBS, DB_FILE, SDC_FILE, PLATFORM_DIR
# and OUT_FILE. Placement parasitics and ideal clocks, as the placed timing
# of report_placed.tcl. The four paths are those of the Tacna-CIE
# specification, section 7.2. Each must exist: a path that the timer cannot
# find fails the report.
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(DB_FILE)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set out [open $::env(OUT_FILE) w]
puts $out "# long paths of the channel groups, [file tail $::env(DB_FILE)], slow corner, placement parasitics"
set missing 0

# Worst setup path from the cells matched by from_pattern to those matched
# by to_pattern (pins when to_kind is pins), through the cells of
# through_pattern when one is given.
proc long_path {label from_pattern to_kind to_pattern {through_pattern ""}} {
  set from [get_cells -quiet $from_pattern]
  set to [expr {$to_kind eq "pins" ? [get_pins -quiet $to_pattern] : [get_cells -quiet $to_pattern]}]
  set arguments [list -from $from -to $to -path_delay max -sort_by_slack -group_path_count 1]
  if {$through_pattern ne ""} {
    lappend arguments -through [get_cells -quiet $through_pattern]
  }
  set paths {}
  if {[llength $from] > 0 && [llength $to] > 0} {
    set paths [find_timing_paths {*}$arguments]
  }
  if {[llength $paths] == 0} {
    puts $::out "MISSING $label: no path from $from_pattern to $to_pattern"
    incr ::missing
    return
  }
  set path [lindex $paths 0]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set cells 0
  set groups {}
  foreach pin [get_property $path points] {
    set name [get_full_name [get_property $pin pin]]
    if {[regexp {^u_channels_(\d)/} $name -> group]} {
      lappend groups $group
    }
    incr cells
  }
  puts $::out [format "%-12s slack %7.3f ns  %s -> %s  (%d points, groups %s)" $label \
    [get_property $path slack] $start $end $cells [join [lsort -unique $groups] ,]]
}

long_path read-back {u_regport_reg/held_address*} cells {u_regport_core/held_read_data*} {u_channels_0/*}
long_path offer {u_channels_*} pins {u_navbits/u_memory/u_macro/A_ADDR*}
long_path grant {u_channels_3/*refill_wanted*} cells {u_channels_3/*next_pointer*}
long_path landing {u_navbits/landing_*} cells {u_channels_3/*}
close $out
if {$missing > 0} {
  utl::error FLW 990 "$missing of the long paths were not found."
}
