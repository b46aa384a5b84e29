# ============================================================================
# edit.tcl
# Spare buffer on the net into u_sincos/sine[9]
# ============================================================================

# The net is named by the register that it feeds, since synthesis names
# the net itself. Flattened names keep their escapes in the database.
# The spare buffer stands 9 um from the register, and the path had 5.8 ns
# of setup slack at the slow corner in the base layout.
set spare    spare_band_c3_r01_buf_0
set register {u_sincos\/sine\[9\]$_DFF_P_}
set net      [[[eco_find_instance $register] findITerm D] getNet]
set buffered eco_sine_9

puts "ECO: buffer $spare on [$net getName]"
eco_create_net $buffered
eco_connect $spare A [$net getName]
eco_connect $spare X $buffered
eco_connect $register D $buffered
