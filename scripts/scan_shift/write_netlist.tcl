# ============================================================================
# write_netlist.tcl
# Gate netlist of a placed database
# ============================================================================

read_db $::env(ODB_FILE)
write_verilog $::env(NETLIST_FILE)
