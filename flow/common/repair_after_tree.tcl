# ============================================================================
# repair_after_tree.tcl
# Timing repair on the built clock tree
# ============================================================================

# Port budgets count from the registers' mean clock arrival, which exists
# only once the tree is built, so the level's constraints are read again
# before the repair. The flow no longer holds their path at this step.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
