# ============================================================================
# physical_netlist.tcl
# Netlist of every cell with a signal pin
# ============================================================================

read_db $::env(ODB_FILE)

# Masters with no signal pin (fill, decap) are left out, and antenna
# diodes stay in, where the flow's netlist leaves out every physical-only
# master.
set removed {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signals 0
        foreach terminal [$master getMTerms] {
            if {[$terminal getSigType] ni {POWER GROUND}} { incr signals }
        }
        if {!$signals} { lappend removed [$master getName] }
    }
}
puts "physical_netlist: left out [join [lsort $removed] { }]"

write_verilog -remove_cells $removed $::env(NETLIST_FILE)
