# ============================================================================
# flat_timing.tcl
# Timing and clock arrivals across both levels
# ============================================================================

# Inputs from the environment: LIBS (one corner's cell and SRAM Liberty),
# TOP_NETLIST, TOP_SPEF, PARTITION_NETLIST, PARTITION_SPEF, SDC, MODE,
# CORNER and FIGURES, the file that gets one "name value" line a figure.
# Every partition instance reads its own copy of the partition's
# parasitics, so nothing inside the partitions is timed from a model.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design tacna_cie

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

read_spef $::env(TOP_SPEF)
set partitions [get_cells -filter "ref_name == cie_partition" *]
if {[llength $partitions] != 4} {
  error "flat_timing: [llength $partitions] partition instances, expected 4"
}
foreach partition $partitions {
  read_spef -path [get_full_name $partition] $::env(PARTITION_SPEF)
}

set figures [open $::env(FIGURES) w]
proc figure {name value} {
  puts $::figures [format "%-32s %s" $name $value]
}
figure mode $::env(MODE)
figure corner $::env(CORNER)

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

proc reported {command pattern} {
  with_output_to_variable text $command
  if {![regexp $pattern $text -> value]} {
    error "flat_timing: no figure in the output of $command: $text"
  }
  return $value
}
figure setup_slack_ns [reported {report_worst_slack -max -digits 3} {worst slack max ([-\d.]+)}]
figure setup_tns_ns [reported {report_tns -max -digits 3} {tns max ([-\d.]+)}]
figure hold_slack_ns [reported {report_worst_slack -min -digits 3} {worst slack min ([-\d.]+)}]
figure hold_tns_ns [reported {report_tns -min -digits 3} {tns min ([-\d.]+)}]
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3

# ----------------------------------------------------------------------------
# clk_core arrivals
# ----------------------------------------------------------------------------

# The late rising arrival at every register and SRAM clock pin of both
# levels, so that the spread is that of the tree and not of the derates.
set sink_pins [concat [get_pins -hierarchical */CLK -filter "direction == input"] \
  [get_pins -hierarchical */A_CLK] [get_pins -hierarchical */B_CLK]]
set arrivals {}
foreach pin $sink_pins {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne "clk_core"} {
    continue
  }
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_hierarchical] || [string match {sg13g2_*lgcp*} [get_property $cell ref_name]]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne ""} {
    lappend arrivals [list [get_full_name $pin] $arrival]
  }
}
set arrivals [lsort -real -index 1 $arrivals]
set earliest [lindex $arrivals 0]
set latest [lindex $arrivals end]
figure clock_sinks [llength $arrivals]
figure clock_insertion_ns [format %.3f [lindex $latest 1]]
figure clock_insertion_min_ns [format %.3f [lindex $earliest 1]]
figure clock_skew_ns [format %.3f [expr {[lindex $latest 1] - [lindex $earliest 1]}]]
figure clock_earliest [lindex $earliest 0]
figure clock_latest [lindex $latest 0]

# The top's share of the insertion ends at the partitions' clock pins.
set pin_arrivals {}
foreach partition $partitions {
  lappend pin_arrivals [get_property [get_pins [get_full_name $partition]/clk_core] arrival_max_rise]
}
figure partition_pin_ns [format %.3f [tcl::mathfunc::max {*}$pin_arrivals]]

# clk_reg: the earliest and latest late rising arrival at its register
# clock pins, for the chip's balance of the register port's clock.
set reg_arrivals {}
foreach pin $sink_pins {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne "clk_reg"} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne "" && ![get_property [get_cells -of_objects $pin] is_hierarchical]} {
    lappend reg_arrivals $arrival
  }
}
if {[llength $reg_arrivals] > 0} {
  figure reg_clock_sinks [llength $reg_arrivals]
  figure reg_clock_insertion_min_ns [format %.3f [tcl::mathfunc::min {*}$reg_arrivals]]
  figure reg_clock_insertion_ns [format %.3f [tcl::mathfunc::max {*}$reg_arrivals]]
}

set output [open $::env(ARRIVALS) w]
foreach entry $arrivals {
  puts $output [format "%.4f %s" [lindex $entry 1] [lindex $entry 0]]
}
close $output

# ----------------------------------------------------------------------------
# Strip clocks against their capture flops
# ----------------------------------------------------------------------------

# A strip's capture flops take A_DOUT on their D pins. Buffers on the way
# are followed and counted, since the read has no room for one.
proc capture_flops {strip} {
  set flops {}
  set ::read_buffers 0
  foreach out [get_pins [get_full_name $strip]/A_DOUT*] {
    set pending [list [get_nets -of_objects $out]]
    while {[llength $pending] > 0} {
      set pending [lassign $pending net]
      foreach load [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        set master [get_property $cell ref_name]
        if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
          incr ::read_buffers
          lappend pending [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        } elseif {[regexp {^sg13g2_s?df} $master] && [get_property $load lib_pin_name] eq "D"} {
          lappend flops $cell
        }
      }
    }
  }
  return $flops
}

set worst_offset ""
foreach strip [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_2P_512x32_c2_bm_bist" *] {
  set strip_clock [get_property [get_pins [get_full_name $strip]/A_CLK] arrival_max_rise]
  set offsets {}
  foreach flop [capture_flops $strip] {
    lappend offsets [expr {[get_property [get_pins [get_full_name $flop]/CLK] arrival_max_rise] - $strip_clock}]
  }
  if {[llength $offsets] == 0} {
    error "flat_timing: no capture flop found behind [get_full_name $strip]"
  }
  set low [tcl::mathfunc::min {*}$offsets]
  set high [tcl::mathfunc::max {*}$offsets]
  figure "strip_offset [get_full_name $strip]" [format "%.3f %.3f %d" $low $high [llength $offsets]]
  figure "strip_buffers [get_full_name $strip]" $::read_buffers
}

close $figures
