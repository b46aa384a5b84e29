# ============================================================================
# cie_partition.sdc
# Partition constraints for the func and shift modes
# ============================================================================

if {![info exists sdc_mode]} { set sdc_mode func }
if {$sdc_mode ni {func shift}} { error "cie_partition.sdc: sdc_mode '$sdc_mode' is neither func nor shift" }
if {![info exists sdc_for_views]} { set sdc_for_views 0 }
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# clk_core
# ----------------------------------------------------------------------------
set core_period [dict get {func 7.69 shift 40.0} $sdc_mode]
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 0.255 [all_clocks]
set_clock_uncertainty -hold  0.050 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
set scan_value [dict get {func 0 shift 1} $sdc_mode]
# Scan shift enable: 0 in func, and 1 in shift, where it holds every clock gate open
set_case_analysis $scan_value [get_ports scan_en]
# Test mode: held 0 in func and 1 in shift, as in the top that drives it
set_case_analysis $scan_value [get_ports scan_mode]

# ----------------------------------------------------------------------------
# Derates and limits
# ----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

set_max_fanout     8   [current_design]
set_max_transition 1.0 [current_design]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
# Timing views are written without the driver, which would be counted into
# every arc of the view.
if {!$sdc_for_views} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# ----------------------------------------------------------------------------
# Partition ports
# ----------------------------------------------------------------------------
# Every port but the clock and the scan enables is registered on the
# partition side and given half a period on each side of the pin. The reset
# comes from the top's synchronizer, so its release is timed like data.
set half_period [expr {$core_period / 2.0}]
set outside [at_mean_arrival clk_core]

set inputs [get_ports {rst_core_n in_* cfg_* cmd_* drain_credit scan_in*}]
set_input_delay  -max $half_period {*}$outside $inputs
set_input_delay  -min 0.0          {*}$outside $inputs

set outputs [get_ports {busy ev_* drain_valid drain_data* scan_out*}]
set_output_delay -max $half_period {*}$outside $outputs
set_output_delay -min 0.0          {*}$outside $outputs
