# ============================================================================
# route_trial.tcl
# Global route of a placed database for routability
# ============================================================================

# Inputs from the environment: DB_FILE, MIN_ROUTING_LAYER, MAX_ROUTING_LAYER
# and CONGESTION_FILE. The database is not written back; the flow's own
# global route follows the clock tree.
read_db $::env(DB_FILE)
source [file join [file dirname [info script]] fastroute.tcl]
global_route -congestion_report_file $::env(CONGESTION_FILE)
