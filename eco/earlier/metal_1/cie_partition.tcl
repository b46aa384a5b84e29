# ============================================================================
# cie_partition.tcl
# Missed-step flag from spare cluster band c0 r01
# ============================================================================

# Synthesis names the nets, so each is given here with what it carries in
# release 1.3's netlist. Flattened names keep their escapes in the database.
set cluster      spare_band_c0_r01
set overflow     ${cluster}_sdfrbp_0
set missed       {u_slot\/ev_missed$_DFF_PP0_}
set chain_next   {parameter_address\[0\]$_DFF_P_}
set enable_moved {u_slot\/port_marker$_DFF_PP0_}

# pending == 7 and a marker: the old next state of ev_missed
set marker_overflow _01383_
# start, or a sample takes the pending count (clears pending)
set count_clear     _07407_
set start           start_request
set core_reset      net3021
set missed_q        net2723
set enable_leaf     scan_en_tree_0_17

# ----------------------------------------------------------------------------
# New nets
# ----------------------------------------------------------------------------
foreach name {eco_overflow eco_overflow_n eco_marker_overflow_n eco_overflow_seen
              eco_overflow_next eco_taken_seen_n eco_missed_next eco_scan_enable} {
  eco_create_net $name
}

# ----------------------------------------------------------------------------
# Overflow register
# ----------------------------------------------------------------------------
# CLK stays on its clk_core leaf, where the tree builder balanced it.
eco_connect $overflow D       eco_overflow_next
eco_connect $overflow RESET_B $core_reset
eco_connect $overflow SCE     eco_scan_enable
eco_connect $overflow Q       eco_overflow
eco_connect $overflow Q_N     eco_overflow_n

# Every scan enable leaf holds 8 loads, the fanout limit, so the spare
# buffer takes one of them and the spare flop.
eco_connect ${cluster}_buf_0 A $enable_leaf
eco_connect ${cluster}_buf_0 X eco_scan_enable
eco_connect $enable_moved SCE  eco_scan_enable

# ----------------------------------------------------------------------------
# Next states
# ----------------------------------------------------------------------------
# overflow_seen = overflow | marker_overflow
eco_connect ${cluster}_inv_0   A  $marker_overflow
eco_connect ${cluster}_inv_0   Y  eco_marker_overflow_n
eco_connect ${cluster}_nand2_0 A  eco_overflow_n
eco_connect ${cluster}_nand2_0 B  eco_marker_overflow_n
eco_connect ${cluster}_nand2_0 Y  eco_overflow_seen

# overflow next = overflow_seen & !clear
eco_connect ${cluster}_a21oi_0 A1 eco_overflow_n
eco_connect ${cluster}_a21oi_0 A2 eco_marker_overflow_n
eco_connect ${cluster}_a21oi_0 B1 $count_clear
eco_connect ${cluster}_a21oi_0 Y  eco_overflow_next

# ev_missed next = overflow_seen & clear & !start
eco_connect ${cluster}_nand2_1 A  eco_overflow_seen
eco_connect ${cluster}_nand2_1 B  $count_clear
eco_connect ${cluster}_nand2_1 Y  eco_taken_seen_n
eco_connect ${cluster}_nor2_0  A  $start
eco_connect ${cluster}_nor2_0  B  eco_taken_seen_n
eco_connect ${cluster}_nor2_0  Y  eco_missed_next
eco_connect $missed D eco_missed_next

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# One link cut: ev_missed, then the overflow register, then the register
# that followed ev_missed.
eco_connect $overflow   SCD $missed_q
eco_connect $chain_next SCD eco_overflow
