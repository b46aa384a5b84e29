# ============================================================================
# rows.tcl
# Rows cut round the macros
# ============================================================================

# Rows in a macro's keep-out and in the channels between macros would only
# carry rails that no cell uses, and the grid generator cannot reach them
# from TopMetal1 (PDN-0110, PDN-0195), so they go.
cut_rows -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)
