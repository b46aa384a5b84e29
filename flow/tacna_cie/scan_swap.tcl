# ============================================================================
# scan_swap.tcl
# Top flip-flops to scan flip-flops
# ============================================================================

# Runs on the floorplan, ahead of the power grid: swapping cells once the
# grid is built has crashed on this kit.
source [file join $::env(FLOW_COMMON) scan.tcl]

scan_swap_flops scan_en $::env(RESULTS_DIR)/1_synth.sdc
