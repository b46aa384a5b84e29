# ============================================================================
# settings.mk
# Layout settings shared by both levels
# ============================================================================

export PLATFORM    = ihp-sg13g2
export FLOW_COMMON := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# The kit copy lacks the withdrawn macro; KIT_DIR comes from the Makefile.
export PLATFORM_DIR = $(KIT_DIR)/platform
SRAM_VIEWS          = $(KIT_DIR)/sram
export CORNERS      = slow fast

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Each level's pins script stands as the footprint, so the flow places no
# pins of its own and loads no pad views.
export PRE_FLOORPLAN_TCL     = $(LEVEL_DIR)/floorplan.tcl
export MAKE_TRACKS           = $(FLOW_COMMON)/tracks.tcl
export FASTROUTE_TCL         = $(FLOW_COMMON)/fastroute.tcl
export FOOTPRINT_TCL         = $(LEVEL_DIR)/pins.tcl
export LOAD_ADDITIONAL_FILES = 0
export POST_FLOORPLAN_TCL    = $(LEVEL_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL   = $(LEVEL_DIR)/macro_placement.tcl
export MACRO_PLACE_HALO      = 0 0
export TAPCELL_TCL           = $(FLOW_COMMON)/rows.tcl
export MACRO_ROWS_HALO_X     = 10.0
export PDN_TCL               = $(LEVEL_DIR)/pdn.tcl
export MIN_ROUTING_LAYER     = Metal2

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(LEVEL_DIR)/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Routing and finishing
# ----------------------------------------------------------------------------

# Antennas are repaired once after global routing, with a margin, in place
# of the flow's own repair without one.
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export POST_GLOBAL_ROUTE_TCL  = $(FLOW_COMMON)/antennas.tcl
export ANTENNA_DIODE          = sg13g2_antennanp
export ANTENNA_MARGIN         = 30

# Decap cells break rule M1.b of the kit's deck, so rows are filled with
# plain fill cells alone.
export FILL_CELLS             = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Cells of one spare cluster and their counts. Tie cells are added to hold
# every input, with at most 8 pins on a tie.
export SPARE_CELLS = sg13g2_sdfrbp_1 2 sg13g2_mux2_1 1 sg13g2_nand2_1 2 sg13g2_nor2_1 2 \
                     sg13g2_xor2_1 1 sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 sg13g2_inv_1 2 \
                     sg13g2_buf_4 1 sg13g2_antennanp 2
