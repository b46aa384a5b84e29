# ============================================================================
# check_constraints.tcl
# Constraint coverage of a placed level in one mode
# ============================================================================

# The constraints of one mode (MODE) are read into the placed database, one
# session a mode, since a second reading would define the clocks anew. The
# check fails on any message while they are read (a name that matches
# nothing, an exception that does nothing) and on anything that check_setup
# finds (unconstrained endpoints, unclocked registers, loops).

read_db $::env(DB_FILE)
foreach lib $::env(LIB_FILES) { read_liberty $lib }

set mode $::env(MODE)
set sdc_mode $mode
with_output_to_variable sdc_log { read_sdc $::env(SDC_FILE) }
with_output_to_variable setup_log { check_setup -verbose }

set failures 0
foreach {what log} [list constraints $sdc_log setup $setup_log] {
    set lines [lsearch -all -inline -not -exact [split [string trim $log] \n] {}]
    set lines [lsearch -all -inline -not -glob $lines {read * generated-by:*}]
    foreach line [lrange $lines 0 19] { puts "$mode $what: $line" }
    if {[llength $lines]} {
        puts "check_constraints: FAIL $mode $what, [llength $lines] lines"
        incr failures
    } else {
        puts "check_constraints: pass $mode $what"
    }
}

if {$failures} {
    puts "check_constraints: FAIL"
    exit 1
}
puts "check_constraints: PASS"
