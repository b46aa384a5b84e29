# ============================================================================
# handoff_sdc.tcl
# Self-contained constraints of one mode from a final database
# ============================================================================

# Inputs from the environment: LIB_FILES (the slow corner's Liberty, with a
# partition's view at the top), DB_FILE, SPEF_FILE, SDC_FILE (the level's
# constraints of one mode) and SDC_OUT. The constraints are read as
# sign-off reads them, behind the parasitics and with the tree built, so
# each port budget is written against the register that the port-budget
# helper picks at the slow corner.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DB_FILE)
read_spef $::env(SPEF_FILE)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

write_sdc -digits 6 $::env(SDC_OUT)
