# ============================================================================
# edit.tcl
# Spare buffer on the net into u_sincos/sine[9]
# ============================================================================

# The net is named by the register that it feeds, since synthesis names
# the net itself. Flattened names keep their escapes in the database.
set register {u_sincos\/sine\[9\]$_DFF_P_}
set net      [[[eco_find_instance $register] findITerm D] getNet]
set buffered eco_sine_9

# The spare grid puts a cluster within 250 um of every row site, so a
# nearest free buffer beyond that means the grid or the query is wrong.
lassign [eco_nearest_spare $register sg13g2_buf_4] spare distance
if {$distance > 250.0} {
  error "ECO: nearest free spare buffer $spare is $distance um from $register"
}

puts "ECO: buffer $spare, [format %.1f $distance] um from the register, on [$net getName]"
eco_create_net $buffered
eco_connect $spare A [$net getName]
eco_connect $spare X $buffered
eco_connect $register D $buffered
