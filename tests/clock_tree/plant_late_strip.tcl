# ============================================================================
# plant_late_strip.tcl
# Final database with one strip clock made late
# ============================================================================

# Two buffers in front of A_CLK of bank 0's I strip put it after its
# capture flops. Inputs from the environment: LIB_FILES, DB_FILE and
# PLANTED_DB.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DB_FILE)

set strip_clock [get_pins u_accumulator/u_bank0_i/u_macro/A_CLK]
for {set step 0} {$step < 2} {incr step} {
  insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [list $strip_clock] \
    -buffer_name planted_late -net_name planted_late_clock
}
write_db $::env(PLANTED_DB)
