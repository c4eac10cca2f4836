# ============================================================================
# keepout.mk  Keep-out settings for the keep-out check
# ============================================================================
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
