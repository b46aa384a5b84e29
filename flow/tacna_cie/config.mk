# ============================================================================
# config.mk
# Top layout settings through global placement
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

# Column widths and channel height in um. The west column is 60 um wider
# than planned, so that the vertical routes past the nav-bit SRAM fit
# (run floor_top_7). Rows stop 20 um from the partitions, which clears the
# channels.
export WEST_COLUMN           = 540.0
export EAST_COLUMN           = 120.0
export CHANNEL               = 40.0
export MACRO_ROWS_HALO_Y     = 20.0
export MAX_ROUTING_LAYER     = TopMetal1

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The top's logic sits in two narrow columns, so the target density is
# that of a full block.
export PLACE_DENSITY         = 0.60
