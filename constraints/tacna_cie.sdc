# ============================================================================
# tacna_cie.sdc
# Top-level constraints for the func and shift modes
# ============================================================================

if {![info exists sdc_mode]} { set sdc_mode func }
if {$sdc_mode ni {func shift}} { error "tacna_cie.sdc: sdc_mode '$sdc_mode' is neither func nor shift" }
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set core_period [dict get {func 7.69 shift 40.0} $sdc_mode]
set reg_period  [dict get {func 25.0 shift 40.0} $sdc_mode]
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_reg  -period $reg_period  [get_ports clk_reg]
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
# Test mode: held 0 in func; 1 in shift, where it bypasses the reset synchronizers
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
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ----------------------------------------------------------------------------
# clk_core interfaces
# ----------------------------------------------------------------------------
set core [at_mean_arrival clk_core]

set correlator [get_ports {corr_valid corr_epoch corr_i* corr_q* corr_channel* corr_tap*}]
set_input_delay  -max 3.4  {*}$core $correlator
set_input_delay  -min 0.0  {*}$core $correlator

set readout [get_ports {rd_valid rd_last rd_data*}]
set_input_delay  -max 4.25 {*}$core [get_ports rd_ready]
set_input_delay  -min 0.0  {*}$core [get_ports rd_ready]
set_output_delay -max 4.25 {*}$core $readout
set_output_delay -min 0.0  {*}$core $readout

# ----------------------------------------------------------------------------
# clk_reg interface
# ----------------------------------------------------------------------------
set register [at_mean_arrival clk_reg]

set host_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set host_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay  -max 11.25 {*}$register $host_inputs
set_input_delay  -min 0.0   {*}$register $host_inputs
set_output_delay -max 11.25 {*}$register $host_outputs
set_output_delay -min 0.0   {*}$register $host_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# Chains 0 to 7 shift on clk_core and chain 8 on clk_reg, each given half of
# its period on either side of the pin.
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_chain_outs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  -max [expr {$core_period / 2.0}] {*}$core $core_chains
set_input_delay  -min 0.0                         {*}$core $core_chains
set_output_delay -max [expr {$core_period / 2.0}] {*}$core $core_chain_outs
set_output_delay -min 0.0                         {*}$core $core_chain_outs

set_input_delay  -max [expr {$reg_period / 2.0}] {*}$register [get_ports {scan_in[8]}]
set_input_delay  -min 0.0                        {*}$register [get_ports {scan_in[8]}]
set_output_delay -max [expr {$reg_period / 2.0}] {*}$register [get_ports {scan_out[8]}]
set_output_delay -min 0.0                        {*}$register [get_ports {scan_out[8]}]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# Both resets assert asynchronously and are released through synchronizers in
# each domain that they clear. The bound keeps every reset pin within one core
# period of the port.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
# A reset port has no clock, so there is no hold requirement for it.
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# ----------------------------------------------------------------------------
# Register port crossings
# ----------------------------------------------------------------------------
# The request level and the held write flag, address and data are launched on
# clk_reg and read on clk_core, and the acknowledge level and held read data
# go back. Each held word is stable for two synchronizer stages before it is
# read, so a bound of one core period is enough.
set to_core [get_cells {u_regport_reg/request_level* u_regport_reg/held_*}]
set to_host [get_cells {u_regport_core/ack_level* u_regport_core/held_read_data*}]
# Request and held fields into clk_core: asynchronous, bounded to one core period.
set_max_delay $core_period -ignore_clock_latency -from $to_core -to [get_clocks clk_core]
# The same paths: no hold relation between asynchronous clocks.
set_false_path -hold -from $to_core -to [get_clocks clk_core]
# Acknowledge level and held read data into clk_reg: bounded to one core period.
set_max_delay $core_period -ignore_clock_latency -from $to_host -to [get_clocks clk_reg]
# The same paths: no hold relation between asynchronous clocks.
set_false_path -hold -from $to_host -to [get_clocks clk_reg]
