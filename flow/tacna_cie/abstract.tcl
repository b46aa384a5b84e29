# ============================================================================
# abstract.tcl
# Top LEF and one corner's Liberty from the final database
# ============================================================================

# Inputs from the environment: ABSTRACT_LIBS (one corner's Liberty files,
# the partition's among them), ABSTRACT_DB, ABSTRACT_SPEF, ABSTRACT_SDC,
# ABSTRACT_CORNER, LIB_OUT, LEF_OUT for the session that also writes the
# LEF, and VIEW_SETTINGS (the view writer's own settings). Each corner runs
# in a session of its own, because with several corners loaded every view
# takes the slow corner's clock-to-output.
foreach lib $::env(ABSTRACT_LIBS) {
  read_liberty $lib
}
read_db $::env(ABSTRACT_DB)
source $::env(VIEW_SETTINGS)

# The views leave out the port driver, which would be counted into every
# arc, so the constraints are read with set_driving_cell turned into a
# command that does nothing. They time the built tree.
rename set_driving_cell driving_cell_of_ports
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(ABSTRACT_SDC)
rename set_driving_cell {}
rename driving_cell_of_ports set_driving_cell
read_spef $::env(ABSTRACT_SPEF)

# The source latency belongs to the chip's clocks, not to the block.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name tacna_cie_$::env(ABSTRACT_CORNER) $::env(LIB_OUT)

if {[info exists ::env(LEF_OUT)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)
}
