# ============================================================================
# report_placed.tcl
# Slack, utilization and worst paths of a placed level
# ============================================================================

# Inputs from the environment: SLOW_LIBS, FAST_LIBS, DB_FILE, SDC_FILE and
# PLATFORM_DIR. Placement parasitics, ideal clocks.
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(DB_FILE)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Area
# ----------------------------------------------------------------------------

set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
puts [format "area: %d cells, %.0f um2 of cells, %.0f um2 of macros, utilization %.1f%%" \
  $cells $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

# Paths within one clock are reported apart from the bounded crossings
# between the two clocks.
foreach launch [get_clocks *] {
  foreach capture [get_clocks *] {
    set worst ""
    foreach path [find_timing_paths -from $launch -to $capture -path_delay max -corner slow -sort_by_slack] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst eq ""} {
      continue
    }
    set failing [find_timing_paths -from $launch -to $capture -path_delay max -corner slow \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set total 0.0
    foreach path $failing {
      set total [expr {$total + [get_property $path slack]}]
    }
    puts [format "setup slow %s to %s: worst %.3f ns, total %.3f ns over %d failing endpoints" \
      [get_name $launch] [get_name $capture] $worst $total [llength $failing]]
  }
}
set worst ""
foreach path [find_timing_paths -path_delay min -corner fast -sort_by_slack] {
  set slack [get_property $path slack]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
}
puts [format "hold fast: worst %.3f ns" $worst]

puts "\nworst setup paths at the slow corner"
report_checks -corner slow -path_delay max -group_path_count 10 -format end -sort_by_slack
