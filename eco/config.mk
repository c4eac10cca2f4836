# ============================================================================
# config.mk  ORFS settings of the kit-update ECO
# ============================================================================
# The frozen design's settings, on the updated kit that eco/kit.py builds.
include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config.mk

export PLATFORM_DIR        = $(PROJECT_DIR)/build/kit/asap7
export ECO_DIR             = $(PROJECT_DIR)/eco
export KIT_BANNED          = $(PROJECT_DIR)/build/kit/banned_cells.txt

# Insertion window on the updated extraction, inside each bound by room for
# the new routing (SS arrivals in ps), as in the closure stage.
export ECO_CLOCK_LATEST     = 346
export ECO_CLOCK_MEAN_FLOOR = 333
