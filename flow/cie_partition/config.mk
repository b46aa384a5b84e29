# ============================================================================
# config.mk
# Partition layout settings through global placement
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

# The logic fills about a quarter of the band, so a target density of half
# keeps it close to the strip pins and the port edges.
export PLACE_DENSITY         = 0.50
