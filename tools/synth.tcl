# ============================================================================
# synth.tcl
# gatesyn synthesis of one level
# ============================================================================

set option [dict create \
    level      "" \
    out        "" \
    kit        build/kit \
    rtl        "" \
    include    rtl \
    sdc        "" \
    threads    4 \
    blackboxes "" \
    resets     "" \
    keep       "" \
    macro_libs ""]
foreach {key value} $argv {
    if {![dict exists $option $key]} { error "synth.tcl: unknown key $key" }
    dict set option $key $value
}
foreach key {level out rtl sdc} {
    if {[dict get $option $key] eq ""} { error "synth.tcl: $key is required" }
}
set level [dict get $option level]
set out   [dict get $option out]
set kit   [dict get $option kit]
file mkdir $out

set_thread_count [dict get $option threads]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Slow corner first, since the first Liberty sets the units. The SRAMs
# follow, and any other macro views (such as a hardened partition) last.
set platform $kit/platform
set sram_libs [list \
    $kit/sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
    $kit/sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib]
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib {*}$sram_libs \
    {*}[dict get $option macro_libs]

read_lef $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit/sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_lef $kit/sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
flow_source $platform/setRC.tcl

# Cells left to layout or never wanted in logic:
# scan flops (placed by the scan swap, whose mux pins synthesis must not
# borrow), delay cells (hold repair only), the non-scan clock gate, the bus
# holder, pads, and the platform's barred flop.
set_dont_use -quiet {
    sg13g2_IOPad*
    sg13g2_sdf*
    sg13g2_dlygate4sd*
    sg13g2_lgcp_1
    sg13g2_sighold
    sg13g2_dfrbp_2
}
set_tie_cells -per_port -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_port_buffer sg13g2_buf_1

# ----------------------------------------------------------------------------
# Design rules and register policy
# ----------------------------------------------------------------------------
# Registers keep the names and polarity of the RTL, so that the sign-off RTL
# check and equivalence checking can pair them. This must come before the
# design is linked.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_tap_names
set_flatten_separator /
if {[dict get $option resets] ne ""} { set_reset_inputs [dict get $option resets] }

# Kept modules share no logic with their neighbours, and the flat netlist
# names every cell in them by the module's path.
if {[dict get $option keep] ne ""} { set_keep_hierarchy {*}[dict get $option keep] }

# Only the clock gates that the RTL instantiates
set_clock_gating -off

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
set read_options [list -top $level -ignore_assertions]
foreach folder [dict get $option include] { lappend read_options -include $folder }
foreach module [dict get $option blackboxes] { lappend read_options -blackbox $module }
read_rtl {*}$read_options {*}[dict get $option rtl]
link_design

# An instantiated gate whose enable is tied would otherwise be removed.
set gates {}
foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell liberty_cell]
    if {$master ne "" && [get_name $master] eq "sg13g2_slgcp_1"} { lappend gates $cell }
}
if {[llength $gates]} { set_dont_touch $gates }

# Instantiated ties hold a value that a metal-only change can set. Both of a
# pair stay, the open one too, and their nets get no buffers.
set ties {}
foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell liberty_cell]
    if {$master ne "" && [string match sg13g2_tie* [get_name $master]]} { lappend ties $cell }
}
if {[llength $ties]} {
    set_dont_touch $ties
    set_dont_touch [get_nets -of_objects [get_pins -of_objects $ties]]
}

set sdc_mode func
read_sdc -read_dir /opt/signoff [dict get $option sdc]

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synthesize -stages $out/stages

if {[dict get $option keep] ne ""} {
    write_netlist -flat -paths $out/netlist.v
} else {
    write_netlist $out/netlist.v
}
write_register_record $out/registers.tsv
write_reference -findings $out/reference.findings $out/reference.v

report_results            > $out/results.txt
report_estimate           > $out/estimate.txt
report_cell_usage -flat   > $out/cell_usage.txt
report_checks -path_count 20 > $out/checks.txt
report_check_types -violators > $out/check_types.txt
report_self_check         > $out/self_check.txt

# ----------------------------------------------------------------------------
# Cell counts
# ----------------------------------------------------------------------------
# Logic cells leave out buffers and ties, which layout rebuilds or shares.
set count [dict create all 0 buffers 0 ties 0 flops 0 clock_gates 0 macros 0 blocks 0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    dict incr count all
    if {[get_property $cell is_buffer]} {
        dict incr count buffers
    } elseif {[string match sg13g2_tie* $master]} {
        dict incr count ties
    } elseif {[string match sg13g2_*gcp_* $master]} {
        dict incr count clock_gates
    } elseif {[string match sg13g2_* $master]} {
        if {[llength [get_pins -quiet -of_objects $cell -filter "is_register_clock == true"]]} {
            dict incr count flops
        }
    } elseif {[string match RM_IHPSG13_* $master]} {
        dict incr count macros
    } else {
        dict incr count blocks
    }
}
set logic [expr {[dict get $count all] - [dict get $count buffers] - [dict get $count ties]}]

set report [open $out/cells.txt w]
puts $report [format "%-24s %s" level $level]
puts $report [format "%-24s %d" cells_all [dict get $count all]]
puts $report [format "%-24s %d" cells_logic $logic]
foreach key {buffers ties flops clock_gates macros blocks} {
    puts $report [format "%-24s %d" $key [dict get $count $key]]
}
set area 0.0
foreach cell [get_cells *] {
    set cell_area [get_property $cell area]
    if {$cell_area ne ""} { set area [expr {$area + $cell_area}] }
}
puts $report [format "%-24s %.1f" area_um2 $area]
close $report
