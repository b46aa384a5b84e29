# ============================================================================
# abstract.tcl
# Partition LEF and one corner's Liberty from a database
# ============================================================================

# Inputs from the environment: ABSTRACT_LIBS (one corner's Liberty files),
# ABSTRACT_DB, ABSTRACT_SDC, ABSTRACT_CORNER, LIB_OUT, LEF_OUT for the
# session that also writes the LEF, ABSTRACT_SPEF for a routed database, and
# VIEW_SETTINGS (the view writer's own settings). Each corner runs in a
# session of its own, because with several corners loaded every view took
# the slow corner's clock-to-output.
foreach lib $::env(ABSTRACT_LIBS) {
  read_liberty $lib
}
read_db $::env(ABSTRACT_DB)
source $::env(VIEW_SETTINGS)

# The views leave out the port driver, which would be counted into every
# arc. A routed database has its tree, so its clock is propagated.
set ::sdc_for_views 1
set ::clock_tree_built [info exists ::env(ABSTRACT_SPEF)]
read_sdc $::env(ABSTRACT_SDC)
if {$::clock_tree_built} {
  read_spef $::env(ABSTRACT_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# The source latency belongs to the top's clock, not to the block.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name cie_partition_$::env(ABSTRACT_CORNER) $::env(LIB_OUT)

if {[info exists ::env(LEF_OUT)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)
}
