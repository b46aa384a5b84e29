# ============================================================================
# config.mk
# Partition layout settings
# ============================================================================

export DESIGN_NAME     = cie_partition
export DESIGN_NICKNAME = cie_partition

LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(LEVEL_DIR)/../common/settings.mk

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

STRIP = RM_IHPSG13_2P_512x32_c2_bm_bist

export ADDITIONAL_LEFS       = $(SRAM_VIEWS)/lef/$(STRIP).lef
export ADDITIONAL_GDS        = $(SRAM_VIEWS)/gds/$(STRIP).gds
export ADDITIONAL_SLOW_LIBS  = $(SRAM_VIEWS)/lib/$(STRIP)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS  = $(SRAM_VIEWS)/lib/$(STRIP)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS   = $(SRAM_VIEWS)/lib/$(STRIP)_typ_1p20V_25C.lib

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Rows stop at the strips' pin-edge keep-out.
export MACRO_ROWS_HALO_Y     = 17.5
export MAX_ROUTING_LAYER     = Metal5

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The logic fills about a quarter of the band, so a target density just
# under half keeps it close to the strip pins and the port edges. At 0.50
# the sine and cosine logic packed under a TopMetal1 strap, whose via
# stacks take half of the Metal2 tracks there, and one edge kept a track of
# overflow (back_partition_13).
export PLACE_DENSITY         = 0.46

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# IHP's Liberty limits fanout to 8 on the clock too. Buffers on the tree
# may stand 500 um apart: at 150 um the tree was 20 levels deep with 2.0 ns
# of insertion, at 500 um 6 levels with 1.05 ns. The tree builder's skew
# bound comes in through CTS_SKEW_ARGS (tools/layout.mk).
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 500
export CTS_MAX_SKEW           = 0.15
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                                -distance_between_buffers $(CTS_BUF_DISTANCE) $(CTS_SKEW_ARGS)

# The scan enable gets a tree of its own ahead of the clock tree. Timing is
# repaired in the hook after it, once the strip clocks are set and the
# constraints are read again on the built tree.
export PRE_CTS_TCL            = $(LEVEL_DIR)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(LEVEL_DIR)/strip_clocks.tcl
export LEVEL_SDC              = $(abspath $(LEVEL_DIR)/../../constraints/$(DESIGN_NAME).func.sdc)

# Hold into the strips' address and data pins needs a margin at the fast
# corner: 0.1 ns left 24 ps at sign-off on a write address pin, 0.15 ns
# leaves 63 ps for 120 more hold buffers.
export HOLD_SLACK_MARGIN      = 0.15

# Repair leaves slew a margin under the 1.0 ns limit: with none, a gate
# enable net of the nav parameter writes ended at 1.053 ns once extracted
# (run back_partition_22).
export SLEW_MARGIN            = 10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Capacity left on each layer for the global router; the placer keeps the
# flat adjustment of fastroute.tcl. With 0.65 on Metal2 and 0.5 on Metal3
# one Metal3 edge kept a track over its capacity.
export PRE_GLOBAL_ROUTE_TCL   = $(LEVEL_DIR)/global_route.tcl
export LAYER_ADJUSTMENTS      = Metal2 0.6 Metal3 0.45 Metal4 0.15 Metal5 0.15

# Antennas are repaired once after global routing, with a margin, in place
# of the flow's own repair without one.
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export POST_GLOBAL_ROUTE_TCL  = $(FLOW_COMMON)/antennas.tcl
export ANTENNA_DIODE          = sg13g2_antennanp
export ANTENNA_MARGIN         = 30

# The detailed router may use Metal1 to Metal5 for signals.
export DETAILED_ROUTE_ARGS    = -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1

# Decap cells break rule M1.b of the kit's deck, so rows are filled with
# plain fill cells alone.
export FILL_CELLS             = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Clusters spread evenly over the box of the band's rows in um, 6 columns
# by 3 rows, so that every site lies within 250 um of a cluster's centre
# (layout document, section 10). A cluster stands 1 um clear of the
# TopMetal1 straps, whose via stacks take about half of the Metal2 tracks
# below them. Moved clear of them, 5 columns left a site 246.9 um from its
# cluster once placed.
export SPARE_GRID            = band 3.84 241.92 1396.80 835.38 6 3
export SPARE_STRAP_LAYER     = TopMetal1
export SPARE_STRAP_CLEARANCE = 1.0
