# ============================================================================
# repair_after_tree.tcl
# Constraints on the built tree, then setup and hold repair
# ============================================================================

# Port budgets count from the registers' mean clock arrival, which exists
# only once the tree is built, so the level's constraints are read again
# before the repair. The flow's own SDC path is unset by this step.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
