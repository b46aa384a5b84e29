# ============================================================================
# config.mk
# Top layout settings
# ============================================================================

export DESIGN_NAME     = tacna_cie
export DESIGN_NICKNAME = tacna_cie

LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(LEVEL_DIR)/../common/settings.mk

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# PARTITION_VIEWS, the partition's abstract LEF and Liberty, comes from the
# Makefile.
NAVBITS = RM_IHPSG13_1P_256x32_c2_bm_bist

export ADDITIONAL_LEFS       = $(SRAM_VIEWS)/lef/$(NAVBITS).lef $(PARTITION_VIEWS)/cie_partition.lef
export ADDITIONAL_GDS        = $(SRAM_VIEWS)/gds/$(NAVBITS).gds
export ADDITIONAL_SLOW_LIBS  = $(SRAM_VIEWS)/lib/$(NAVBITS)_slow_1p08V_125C.lib $(PARTITION_VIEWS)/cie_partition_slow.lib
export ADDITIONAL_FAST_LIBS  = $(SRAM_VIEWS)/lib/$(NAVBITS)_fast_1p32V_m55C.lib $(PARTITION_VIEWS)/cie_partition_fast.lib
export ADDITIONAL_TYP_LIBS   = $(SRAM_VIEWS)/lib/$(NAVBITS)_typ_1p20V_25C.lib $(PARTITION_VIEWS)/cie_partition_typ.lib

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Column widths and channel height in um, in whole sites. The nav-bit SRAM
# and the partition keep-out set the west column, and the die stays under
# 8.6 mm2 (layout document, section 3.1). At 440.16 um the global route
# ends without overflow once the channel groups' regions are given up
# before the clock tree (back_top_49). Rows stop 20 um from the
# partitions, which clears the channels.
export WEST_COLUMN           = 440.16
export EAST_COLUMN           = 87.84
export CHANNEL               = 40.0
export MACRO_ROWS_HALO_Y     = 20.0
export MAX_ROUTING_LAYER     = TopMetal1

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The column's logic spreads along its length instead of gathering round
# the correlator pins, where 0.60 crowded the router (layout document,
# section 3.2). Regions take in new cells before each legalization. The
# channel groups stand in regions of their own, beside their partitions,
# during placement only.
export PLACE_DENSITY         = 0.28
export GROUP_DENSITY         = 0.35
export PRE_DETAIL_PLACE_TCL  = $(LEVEL_DIR)/regions.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The kit's fanout limit of 8 binds the clock tree too. The tree is built
# without the partitions' inner latency, which the hook adds by balancing
# after it has given each partition a clock trunk of its own. The hook
# then reads the constraints again over the built tree and repairs timing.
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 150
export CTS_MAX_SKEW           = 0.3
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -no_insertion_delay \
                                -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                                -distance_between_buffers $(CTS_BUF_DISTANCE) $(CTS_SKEW_ARGS)
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(LEVEL_DIR)/pre_cts.tcl
export POST_CTS_TCL           = $(LEVEL_DIR)/post_cts.tcl
export LEVEL_SDC              = $(abspath $(LEVEL_DIR)/../../constraints/$(DESIGN_NAME).func.sdc)

# The scan enable tree's trunk nets run the column's length, and a trunk
# of sg13g2_buf_8 left 1.026 ns of slew at sign-off's slow corner
# (back_top_49), so the trunk takes sg13g2_buf_16.
export SCAN_ENABLE_TRUNK_CELL = sg13g2_buf_16

# Hold into the nav-bit SRAM and the partitions' registered inputs needs a
# margin at the fast corner.
export HOLD_SLACK_MARGIN      = 0.1

# Repair keeps slews 20% under their limits. Sign-off's slow corner scales
# wire capacitance by 1.12 over the flow's estimate, and the scan_mode net
# to the partitions ended at 1.034 ns against 0.996 ns at a partition pin
# (run back_top_37).
export SLEW_MARGIN            = 20

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Diodes at the partitions' pins go in before the global route. The
# columns are narrow, so the lower layers keep more of their tracks than
# in the partition. Metal2 and Metal4 carry the west column's north-south
# routes. At 0.45 and 0.25 one to three of their edges kept a track of
# overflow, in a different place from run to run, and lower reserves left
# one or two (back_top_19 to back_top_24).
export PRE_GLOBAL_ROUTE_TCL   = $(LEVEL_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL  = $(LEVEL_DIR)/post_global_route.tcl
export LAYER_ADJUSTMENTS      = Metal2 0.4 Metal3 0.35 Metal4 0.15 Metal5 0.15 TopMetal1 0.15

# Signals use Metal1 to TopMetal1, and TopMetal2 carries the supply alone.
export DETAILED_ROUTE_ARGS    = -bottom_routing_layer Metal1 -top_routing_layer TopMetal1 -verbose 1

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------

# The partition's GDS joins the merge once its layout has one. Until then
# its cell stays empty in the top's GDS, which the decks cannot pass. The
# platform's own list of empty SRAM cells is kept.
export ADDITIONAL_GDS        += $(wildcard $(PARTITION_VIEWS)/cie_partition.gds)
ifeq ($(wildcard $(PARTITION_VIEWS)/cie_partition.gds),)
override export GDS_ALLOW_EMPTY = RM_IHPSG13_.*BITKIT.*|cie_partition
endif

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Clusters spread evenly over the box of each side column's rows in um,
# the west column above the nav-bit SRAM in 2 columns by 16 rows, the east
# column in 1 by 12, so that every site lies within 250 um of a cluster's
# centre (layout document, section 10). With 11 in the east column the
# placed clusters stood up to 10 um west of its middle, and a site on its
# east edge lay 249.68 um from the nearest.
export SPARE_GRID = west 3.84 143.64 433.92 4433.94 2 16 \
                    east 1854.72 3.78 1932.48 4433.94 1 12
