# ============================================================================
# forward_cone.tcl
# gatesyn query of the endpoints that signals reach
# ============================================================================

set option [dict create \
    level      "" \
    out        "" \
    kit        build/kit \
    rtl        "" \
    include    rtl \
    blackboxes "" \
    signals    "" \
    registers  ""]
foreach {key value} $argv {
    if {![dict exists $option $key]} { error "forward_cone.tcl: unknown key $key" }
    dict set option $key $value
}
foreach key {level out rtl} {
    if {[dict get $option $key] eq ""} { error "forward_cone.tcl: $key is required" }
}
if {[dict get $option signals] eq "" && [dict get $option registers] eq ""} {
    error "forward_cone.tcl: signals or registers are required"
}
set out [dict get $option out]
set kit [dict get $option kit]
file mkdir $out

# ----------------------------------------------------------------------------
# Design as read
# ----------------------------------------------------------------------------
read_liberty $kit/platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit/sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
    $kit/sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# Names as in the synthesized netlist, registers as written
set_register_policy keep
set_keep_registers
set_flatten_separator /

set read_options [list -top [dict get $option level] -ignore_assertions]
foreach folder [dict get $option include] { lappend read_options -include $folder }
foreach module [dict get $option blackboxes] { lappend read_options -blackbox $module }
read_rtl {*}$read_options {*}[dict get $option rtl]
link_design

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------
# The query runs on the design as read, before synthesis renames its nets,
# and stops at register inputs, macro and box pins and outputs, which is
# where a proof with paired registers compares. A pattern that matches no
# net is an error, so a renamed signal cannot leave an empty cone.
set nets {}
foreach pattern [dict get $option signals] {
    set matched [get_nets -hierarchical -quiet $pattern]
    if {![llength $matched]} { error "forward_cone.tcl: no net matches $pattern" }
    lappend nets {*}$matched
}

# A register's next state has no net of its own in the RTL, so the net on
# the data pin of each of its bits stands for it.
foreach register [dict get $option registers] {
    set bits 0
    foreach cell [get_cells -hierarchical -quiet "$register*"] {
        set name [get_full_name $cell]
        if {[string first $register $name] != 0} { continue }
        if {![regexp {^(\[\d+\])?\$} [string range $name [string length $register] end]]} { continue }
        set data [get_pins -quiet -of_objects $cell -filter "name == D"]
        if {![llength $data]} { error "forward_cone.tcl: register $name has no data pin" }
        lappend nets {*}[get_nets -of_objects $data]
        incr bits
    }
    if {!$bits} { error "forward_cone.tcl: no register matches $register" }
}
set endpoints [get_fanout -from $nets -endpoints_only]
if {![llength $endpoints]} { error "forward_cone.tcl: the signals reach no endpoint" }

set report [open $out/cone.txt w]
puts $report "# endpoints in the forward cone of [concat [dict get $option signals] [dict get $option registers]]"
puts $report "# nets [llength $nets], endpoints [llength $endpoints]"
foreach endpoint $endpoints { puts $report [get_full_name $endpoint] }
close $report
puts "forward_cone: [llength $nets] nets, [llength $endpoints] endpoints in $out/cone.txt"
